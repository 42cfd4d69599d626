# ==============================================================================
# figbird_rce.sdc : timing constraints for func, shift and mbist
# ==============================================================================

# One file serves every mode. The mode comes from SIGNOFF_MODE (a Tcl variable,
# else the environment) and is func when neither is set. Times are in ps and
# capacitances in fF.

source /opt/signoff/sdc.tcl

set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift mbist}} {
    error "figbird_rce.sdc: unknown mode '$timing_mode' (func, shift or mbist)"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$timing_mode eq "shift"} {
    # The tester drives one 100 MHz clock into all three clock ports.
    create_clock -name shift_clk -period 10000 [get_ports {clk fab_clk apb_clk}]
} else {
    create_clock -name clk       -period 943   [get_ports clk]
    create_clock -name fab_clk   -period 1000  [get_ports fab_clk]
    create_clock -name apb_clk   -period 10000 [get_ports apb_clk]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# scan_en selects the scan input of every flop and opens every clock gate, so
# it is held at 1 while shifting and at 0 in the functional and BIST modes.
if {$timing_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# mbist keeps the func constraints unchanged. The wrappers select between the
# functional and the BIST side of each macro with a register, so func already
# times every BIST path at the core period, and no exception is needed.

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_64x28}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_64x28}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets in shift
# ------------------------------------------------------------------------------

# The reset ports keep their asynchronous bound in every mode (see Resets).
if {$timing_mode eq "shift"} {
    set tester [at_mean_arrival shift_clk]

    set shift_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {rst_n fab_rst_n apb_rst_n}} {
            lappend shift_inputs $port
        }
    }

    set_input_delay  {*}$tester -max 5000 $shift_inputs
    set_input_delay  {*}$tester -min 0    $shift_inputs
    set_output_delay {*}$tester -max 5000 [all_outputs]
    set_output_delay {*}$tester -min 0    [all_outputs]
}

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

if {$timing_mode ne "shift"} {
    set core [at_mean_arrival clk]

    # Write intake
    set_input_delay  {*}$core -max 425 [get_ports {wr_tvalid wr_tdata wr_tuser wr_tlast}]
    set_input_delay  {*}$core -min 0   [get_ports {wr_tvalid wr_tdata wr_tuser wr_tlast}]
    set_output_delay {*}$core -max 425 [get_ports wr_tready]
    set_output_delay {*}$core -min 0   [get_ports wr_tready]

    # Completions
    set_input_delay  {*}$core -max 425 [get_ports cpl_ready]
    set_input_delay  {*}$core -min 0   [get_ports cpl_ready]
    set_output_delay {*}$core -max 425 [get_ports {cpl_valid cpl_data}]
    set_output_delay {*}$core -min 0   [get_ports {cpl_valid cpl_data}]

    # Links
    set links [get_ports {lnk_valid lnk_data lnk_sop lnk_eop lnk_tag lnk_grp lnk_seq lnk_crc lnk_retry}]
    set_input_delay  {*}$core -max 380 [get_ports lnk_ready]
    set_input_delay  {*}$core -min 0   [get_ports lnk_ready]
    set_output_delay {*}$core -max 380 $links
    set_output_delay {*}$core -min 0   $links

    # Acks
    set_input_delay  {*}$core -max 470 [get_ports {ack_valid ack_nak ack_tag ack_grp ack_seq}]
    set_input_delay  {*}$core -min 0   [get_ports {ack_valid ack_nak ack_tag ack_grp ack_seq}]
}

# ------------------------------------------------------------------------------
# Fabric clock interface
# ------------------------------------------------------------------------------

if {$timing_mode ne "shift"} {
    set fabric [at_mean_arrival fab_clk]

    # Pass-through
    set_input_delay  {*}$fabric -max 500 [get_ports pt_in]
    set_input_delay  {*}$fabric -min 0   [get_ports pt_in]
    set_output_delay {*}$fabric -max 500 [get_ports pt_out]
    set_output_delay {*}$fabric -min 0   [get_ports pt_out]
}

# ------------------------------------------------------------------------------
# APB clock interface
# ------------------------------------------------------------------------------

if {$timing_mode ne "shift"} {
    set register [at_mean_arrival apb_clk]

    # APB
    set_input_delay  {*}$register -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
    set_input_delay  {*}$register -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
    set_output_delay {*}$register -max 4000 [get_ports {apb_prdata apb_pready apb_pslverr}]
    set_output_delay {*}$register -min 0    [get_ports {apb_prdata apb_pready apb_pslverr}]
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Outside shift each port gets half the period of the domain that it meets.
# The stitch puts the APB flops at the head of chain 0 and the fabric flops at
# the head of chain 1, and ends every chain in the core domain.
if {$timing_mode ne "shift"} {
    set core_scan_inputs {}
    foreach port [get_ports scan_in] {
        if {[get_full_name $port] ni {scan_in[0] scan_in[1]}} {
            lappend core_scan_inputs $port
        }
    }

    set_input_delay  {*}$core     -max 471.5 [get_ports scan_en]
    set_input_delay  {*}$core     -min 0     [get_ports scan_en]
    set_input_delay  {*}$register -max 5000  [get_ports {scan_in[0]}]
    set_input_delay  {*}$register -min 0     [get_ports {scan_in[0]}]
    set_input_delay  {*}$fabric   -max 500   [get_ports {scan_in[1]}]
    set_input_delay  {*}$fabric   -min 0     [get_ports {scan_in[1]}]
    set_input_delay  {*}$core     -max 471.5 $core_scan_inputs
    set_input_delay  {*}$core     -min 0     $core_scan_inputs
    set_output_delay {*}$core     -max 471.5 [get_ports scan_out]
    set_output_delay {*}$core     -min 0     [get_ports scan_out]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Every reset port is asynchronous and enters each of its domains through a
# two-flop synchronizer. Its wire to the first stage is bounded to one core
# period, and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n apb_rst_n}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

if {$timing_mode ne "shift"} {
    # APB and core exchange a request and an acknowledge through two-flop
    # synchronizers, with the data held stable while the request is up. Each
    # path is bounded to one core period, and hold is not checked.
    set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
    set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

    # Once the chains are stitched, chain 1 passes from the fabric flops to
    # core flops through a lockup latch. With scan_en at 0 that path carries
    # nothing, but it is bounded like a crossing, and hold is not checked.
    if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
        set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
        set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
    }
}
