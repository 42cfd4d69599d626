# ==============================================================================
# figbird_rce.toml : sign-off configuration of the Figbird-RCE block
# ==============================================================================

include = "signoff/figbird_rce.limits.toml"
design  = "design.json"

# Three times the tools' default time-outs, for about 100,000 instances
patience = 3

# The layout's folder can be given on the command line (-D pnr=FOLDER).
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/figbird_rce.v"
odb   = "$pnr/6_final.odb"
gds   = "$pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints pick the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["flow/constraints/figbird_rce.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/figbird_rce.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/figbird_rce.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models OR a write into the old word, and the 64x28 has none.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Registers go by their names in the netlist, which Yosys takes from the output
# that each one drives (request_q is target_request).

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n", "fab_rst_n"]
reason = "asynchronous reset ports, each entering its domains through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_handshake.request_level_q", "u_apb_regs.u_handshake.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase APB to core handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_handshake.target_request", "u_apb_regs.u_handshake.response_hold_q"]
reason = "request and response words, held stable while the synchronized level that enables their capture is up"

# ------------------------------------------------------------------------------
# Unused port bits
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map ignores address bits 1:0, and no register stores write data bits 31:28"

[[allow]]
what   = "unread_input"
names  = ["wr_tuser[5]"]
reason = "with 32 groups the group is wr_tuser[4:0], and the bits above it are ignored"

[[allow]]
what   = "constant_output"
names  = ["cpl_data[29]"]
reason = "with 32 groups the completion carries the group zero-extended to six bits, so its top bit is 0"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops in the floorplan step, and the chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the APB or fabric domain to the core domain"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The scanner's wait counter runs up to 31 after reset and stays there, which
# takes away its intake stall. The fulljournal run must then fail, because a
# lost ack in the open bank, with the other bank full, misses its timeout bound.
[[fault]]
name  = "scanner_wait_stuck"
build = "sed -i 's/<= scan_missed ? scan_wait/<= scan_wait == scan_wait ? scan_wait/' rtl/figbird_rce.sv && grep -q 'scan_wait == scan_wait' rtl/figbird_rce.sv"
fails = "bench:run/test=fulljournal"

# The second line's written flag stuck at 1 lets a disabled group's line that
# waits as second retire in the cycle of its table write, one cycle early. The
# random runs must then fail on a completion presented before its earliest
# cycle.
[[fault]]
name  = "second_written_stuck"
build = "sed -i 's/succ_flags.written || written_succ;/succ_flags.written || 1;/' rtl/rce_gstate.sv && grep -q 'succ_flags.written || 1;' rtl/rce_gstate.sv"
fails = "bench:run/test=random,seed=1"

# A disabled group's head whose table write arrives while it heads the group
# becomes eligible one cycle late. The config run must then fail on a
# completion presented after its latest cycle.
[[fault]]
name  = "unsent_retire_late"
build = "sed -i -e 's/(next_flags.acked || next_flags.unsent || next_failed)/(next_flags.acked || (next_flags.unsent \\&\\& !written_head) || next_failed)/' -e 's/^\\( *\\)|| ready_q$/\\1|| ready_q || head_flags_q.unsent/' rtl/rce_gstate.sv && grep -q 'unsent && !written_head' rtl/rce_gstate.sv && grep -q 'ready_q || head_flags_q.unsent' rtl/rce_gstate.sv"
fails = "bench:run/test=config"

# The engine lets a taken slot go only when it is freed in the read cycle, not
# when it was acked before the take. A line nakked and acked one cycle apart,
# held unretired behind an older line, is then sent again, and the retx run
# must fail on that resend.
[[fault]]
name  = "retx_abandon_acked"
build = "sed -i 's/abandon    = !held_open || held_freed;/abandon    = !held_open \\&\\& held_freed;/' rtl/rce_retx.sv && grep -q 'abandon    = !held_open && held_freed;' rtl/rce_retx.sv"
fails = "bench:run/test=retx"

# DRAIN stores only bits 14:0 of the written word. The config run must fail on
# the readback of DRAIN[15].
[[fault]]
name  = "drain_bit15_lost"
build = "sed -i 's/drain_q         <= apb_pwdata\\[15:0\\];/drain_q         <= apb_pwdata[14:0];/' rtl/rce_apb_regs.sv && grep -q 'drain_q         <= apb_pwdata\\[14:0\\];' rtl/rce_apb_regs.sv"
fails = "bench:run/test=config"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# The feed points below are generated by flow/scripts/bumps.tcl (make bumps)
# from the floorplan, as points along the M9 straps under each bump. They are
# pasted here unchanged and must be generated again whenever the die changes.
sources.VDD = [
  ["M9", 21.484, 5.560],
  ["M9", 21.484, 7.560],
  ["M9", 21.484, 9.560],
  ["M9", 21.484, 11.560],
  ["M9", 21.484, 13.560],
  ["M9", 21.484, 15.560],
  ["M9", 21.484, 17.560],
  ["M9", 21.484, 19.560],
  ["M9", 21.484, 21.560],
  ["M9", 16.284, 5.560],
  ["M9", 16.284, 7.560],
  ["M9", 16.284, 9.560],
  ["M9", 16.284, 11.560],
  ["M9", 16.284, 13.560],
  ["M9", 16.284, 15.560],
  ["M9", 16.284, 17.560],
  ["M9", 16.284, 19.560],
  ["M9", 16.284, 21.560],
  ["M9", 11.084, 5.560],
  ["M9", 11.084, 7.560],
  ["M9", 11.084, 9.560],
  ["M9", 11.084, 11.560],
  ["M9", 11.084, 13.560],
  ["M9", 11.084, 15.560],
  ["M9", 11.084, 17.560],
  ["M9", 11.084, 19.560],
  ["M9", 11.084, 21.560],
  ["M9", 125.484, 5.560],
  ["M9", 125.484, 7.560],
  ["M9", 125.484, 9.560],
  ["M9", 125.484, 11.560],
  ["M9", 125.484, 13.560],
  ["M9", 125.484, 15.560],
  ["M9", 125.484, 17.560],
  ["M9", 125.484, 19.560],
  ["M9", 125.484, 21.560],
  ["M9", 120.284, 5.560],
  ["M9", 120.284, 7.560],
  ["M9", 120.284, 9.560],
  ["M9", 120.284, 11.560],
  ["M9", 120.284, 13.560],
  ["M9", 120.284, 15.560],
  ["M9", 120.284, 17.560],
  ["M9", 120.284, 19.560],
  ["M9", 120.284, 21.560],
  ["M9", 115.084, 5.560],
  ["M9", 115.084, 7.560],
  ["M9", 115.084, 9.560],
  ["M9", 115.084, 11.560],
  ["M9", 115.084, 13.560],
  ["M9", 115.084, 15.560],
  ["M9", 115.084, 17.560],
  ["M9", 115.084, 19.560],
  ["M9", 115.084, 21.560],
  ["M9", 224.284, 5.560],
  ["M9", 224.284, 7.560],
  ["M9", 224.284, 9.560],
  ["M9", 224.284, 11.560],
  ["M9", 224.284, 13.560],
  ["M9", 224.284, 15.560],
  ["M9", 224.284, 17.560],
  ["M9", 224.284, 19.560],
  ["M9", 224.284, 21.560],
  ["M9", 219.084, 5.560],
  ["M9", 219.084, 7.560],
  ["M9", 219.084, 9.560],
  ["M9", 219.084, 11.560],
  ["M9", 219.084, 13.560],
  ["M9", 219.084, 15.560],
  ["M9", 219.084, 17.560],
  ["M9", 219.084, 19.560],
  ["M9", 219.084, 21.560],
  ["M9", 213.884, 5.560],
  ["M9", 213.884, 7.560],
  ["M9", 213.884, 9.560],
  ["M9", 213.884, 11.560],
  ["M9", 213.884, 13.560],
  ["M9", 213.884, 15.560],
  ["M9", 213.884, 17.560],
  ["M9", 213.884, 19.560],
  ["M9", 213.884, 21.560],
  ["M9", 73.484, 55.560],
  ["M9", 73.484, 57.560],
  ["M9", 73.484, 59.560],
  ["M9", 73.484, 61.560],
  ["M9", 73.484, 63.560],
  ["M9", 73.484, 65.560],
  ["M9", 73.484, 67.560],
  ["M9", 73.484, 69.560],
  ["M9", 73.484, 71.560],
  ["M9", 68.284, 55.560],
  ["M9", 68.284, 57.560],
  ["M9", 68.284, 59.560],
  ["M9", 68.284, 61.560],
  ["M9", 68.284, 63.560],
  ["M9", 68.284, 65.560],
  ["M9", 68.284, 67.560],
  ["M9", 68.284, 69.560],
  ["M9", 68.284, 71.560],
  ["M9", 63.084, 55.560],
  ["M9", 63.084, 57.560],
  ["M9", 63.084, 59.560],
  ["M9", 63.084, 61.560],
  ["M9", 63.084, 63.560],
  ["M9", 63.084, 65.560],
  ["M9", 63.084, 67.560],
  ["M9", 63.084, 69.560],
  ["M9", 63.084, 71.560],
  ["M9", 172.284, 55.560],
  ["M9", 172.284, 57.560],
  ["M9", 172.284, 59.560],
  ["M9", 172.284, 61.560],
  ["M9", 172.284, 63.560],
  ["M9", 172.284, 65.560],
  ["M9", 172.284, 67.560],
  ["M9", 172.284, 69.560],
  ["M9", 172.284, 71.560],
  ["M9", 167.084, 55.560],
  ["M9", 167.084, 57.560],
  ["M9", 167.084, 59.560],
  ["M9", 167.084, 61.560],
  ["M9", 167.084, 63.560],
  ["M9", 167.084, 65.560],
  ["M9", 167.084, 67.560],
  ["M9", 167.084, 69.560],
  ["M9", 167.084, 71.560],
  ["M9", 161.884, 55.560],
  ["M9", 161.884, 57.560],
  ["M9", 161.884, 59.560],
  ["M9", 161.884, 61.560],
  ["M9", 161.884, 63.560],
  ["M9", 161.884, 65.560],
  ["M9", 161.884, 67.560],
  ["M9", 161.884, 69.560],
  ["M9", 161.884, 71.560],
  ["M9", 21.484, 105.560],
  ["M9", 21.484, 107.560],
  ["M9", 21.484, 109.560],
  ["M9", 21.484, 111.560],
  ["M9", 21.484, 113.560],
  ["M9", 21.484, 115.560],
  ["M9", 21.484, 117.560],
  ["M9", 21.484, 119.560],
  ["M9", 21.484, 121.560],
  ["M9", 16.284, 105.560],
  ["M9", 16.284, 107.560],
  ["M9", 16.284, 109.560],
  ["M9", 16.284, 111.560],
  ["M9", 16.284, 113.560],
  ["M9", 16.284, 115.560],
  ["M9", 16.284, 117.560],
  ["M9", 16.284, 119.560],
  ["M9", 16.284, 121.560],
  ["M9", 11.084, 105.560],
  ["M9", 11.084, 107.560],
  ["M9", 11.084, 109.560],
  ["M9", 11.084, 111.560],
  ["M9", 11.084, 113.560],
  ["M9", 11.084, 115.560],
  ["M9", 11.084, 117.560],
  ["M9", 11.084, 119.560],
  ["M9", 11.084, 121.560],
  ["M9", 125.484, 105.560],
  ["M9", 125.484, 107.560],
  ["M9", 125.484, 109.560],
  ["M9", 125.484, 111.560],
  ["M9", 125.484, 113.560],
  ["M9", 125.484, 115.560],
  ["M9", 125.484, 117.560],
  ["M9", 125.484, 119.560],
  ["M9", 125.484, 121.560],
  ["M9", 120.284, 105.560],
  ["M9", 120.284, 107.560],
  ["M9", 120.284, 109.560],
  ["M9", 120.284, 111.560],
  ["M9", 120.284, 113.560],
  ["M9", 120.284, 115.560],
  ["M9", 120.284, 117.560],
  ["M9", 120.284, 119.560],
  ["M9", 120.284, 121.560],
  ["M9", 115.084, 105.560],
  ["M9", 115.084, 107.560],
  ["M9", 115.084, 109.560],
  ["M9", 115.084, 111.560],
  ["M9", 115.084, 113.560],
  ["M9", 115.084, 115.560],
  ["M9", 115.084, 117.560],
  ["M9", 115.084, 119.560],
  ["M9", 115.084, 121.560],
  ["M9", 224.284, 105.560],
  ["M9", 224.284, 107.560],
  ["M9", 224.284, 109.560],
  ["M9", 224.284, 111.560],
  ["M9", 224.284, 113.560],
  ["M9", 224.284, 115.560],
  ["M9", 224.284, 117.560],
  ["M9", 224.284, 119.560],
  ["M9", 224.284, 121.560],
  ["M9", 219.084, 105.560],
  ["M9", 219.084, 107.560],
  ["M9", 219.084, 109.560],
  ["M9", 219.084, 111.560],
  ["M9", 219.084, 113.560],
  ["M9", 219.084, 115.560],
  ["M9", 219.084, 117.560],
  ["M9", 219.084, 119.560],
  ["M9", 219.084, 121.560],
  ["M9", 213.884, 105.560],
  ["M9", 213.884, 107.560],
  ["M9", 213.884, 109.560],
  ["M9", 213.884, 111.560],
  ["M9", 213.884, 113.560],
  ["M9", 213.884, 115.560],
  ["M9", 213.884, 117.560],
  ["M9", 213.884, 119.560],
  ["M9", 213.884, 121.560],
  ["M9", 73.484, 155.560],
  ["M9", 73.484, 157.560],
  ["M9", 73.484, 159.560],
  ["M9", 73.484, 161.560],
  ["M9", 73.484, 163.560],
  ["M9", 73.484, 165.560],
  ["M9", 73.484, 167.560],
  ["M9", 73.484, 169.560],
  ["M9", 73.484, 171.560],
  ["M9", 68.284, 155.560],
  ["M9", 68.284, 157.560],
  ["M9", 68.284, 159.560],
  ["M9", 68.284, 161.560],
  ["M9", 68.284, 163.560],
  ["M9", 68.284, 165.560],
  ["M9", 68.284, 167.560],
  ["M9", 68.284, 169.560],
  ["M9", 68.284, 171.560],
  ["M9", 63.084, 155.560],
  ["M9", 63.084, 157.560],
  ["M9", 63.084, 159.560],
  ["M9", 63.084, 161.560],
  ["M9", 63.084, 163.560],
  ["M9", 63.084, 165.560],
  ["M9", 63.084, 167.560],
  ["M9", 63.084, 169.560],
  ["M9", 63.084, 171.560],
  ["M9", 172.284, 155.560],
  ["M9", 172.284, 157.560],
  ["M9", 172.284, 159.560],
  ["M9", 172.284, 161.560],
  ["M9", 172.284, 163.560],
  ["M9", 172.284, 165.560],
  ["M9", 172.284, 167.560],
  ["M9", 172.284, 169.560],
  ["M9", 172.284, 171.560],
  ["M9", 167.084, 155.560],
  ["M9", 167.084, 157.560],
  ["M9", 167.084, 159.560],
  ["M9", 167.084, 161.560],
  ["M9", 167.084, 163.560],
  ["M9", 167.084, 165.560],
  ["M9", 167.084, 167.560],
  ["M9", 167.084, 169.560],
  ["M9", 167.084, 171.560],
  ["M9", 161.884, 155.560],
  ["M9", 161.884, 157.560],
  ["M9", 161.884, 159.560],
  ["M9", 161.884, 161.560],
  ["M9", 161.884, 163.560],
  ["M9", 161.884, 165.560],
  ["M9", 161.884, 167.560],
  ["M9", 161.884, 169.560],
  ["M9", 161.884, 171.560],
]
sources.VSS = [
  ["M9", 76.084, 5.560],
  ["M9", 76.084, 7.560],
  ["M9", 76.084, 9.560],
  ["M9", 76.084, 11.560],
  ["M9", 76.084, 13.560],
  ["M9", 76.084, 15.560],
  ["M9", 76.084, 17.560],
  ["M9", 76.084, 19.560],
  ["M9", 76.084, 21.560],
  ["M9", 70.884, 5.560],
  ["M9", 70.884, 7.560],
  ["M9", 70.884, 9.560],
  ["M9", 70.884, 11.560],
  ["M9", 70.884, 13.560],
  ["M9", 70.884, 15.560],
  ["M9", 70.884, 17.560],
  ["M9", 70.884, 19.560],
  ["M9", 70.884, 21.560],
  ["M9", 65.684, 5.560],
  ["M9", 65.684, 7.560],
  ["M9", 65.684, 9.560],
  ["M9", 65.684, 11.560],
  ["M9", 65.684, 13.560],
  ["M9", 65.684, 15.560],
  ["M9", 65.684, 17.560],
  ["M9", 65.684, 19.560],
  ["M9", 65.684, 21.560],
  ["M9", 60.484, 5.560],
  ["M9", 60.484, 7.560],
  ["M9", 60.484, 9.560],
  ["M9", 60.484, 11.560],
  ["M9", 60.484, 13.560],
  ["M9", 60.484, 15.560],
  ["M9", 60.484, 17.560],
  ["M9", 60.484, 19.560],
  ["M9", 60.484, 21.560],
  ["M9", 174.884, 5.560],
  ["M9", 174.884, 7.560],
  ["M9", 174.884, 9.560],
  ["M9", 174.884, 11.560],
  ["M9", 174.884, 13.560],
  ["M9", 174.884, 15.560],
  ["M9", 174.884, 17.560],
  ["M9", 174.884, 19.560],
  ["M9", 174.884, 21.560],
  ["M9", 169.684, 5.560],
  ["M9", 169.684, 7.560],
  ["M9", 169.684, 9.560],
  ["M9", 169.684, 11.560],
  ["M9", 169.684, 13.560],
  ["M9", 169.684, 15.560],
  ["M9", 169.684, 17.560],
  ["M9", 169.684, 19.560],
  ["M9", 169.684, 21.560],
  ["M9", 164.484, 5.560],
  ["M9", 164.484, 7.560],
  ["M9", 164.484, 9.560],
  ["M9", 164.484, 11.560],
  ["M9", 164.484, 13.560],
  ["M9", 164.484, 15.560],
  ["M9", 164.484, 17.560],
  ["M9", 164.484, 19.560],
  ["M9", 164.484, 21.560],
  ["M9", 24.084, 55.560],
  ["M9", 24.084, 57.560],
  ["M9", 24.084, 59.560],
  ["M9", 24.084, 61.560],
  ["M9", 24.084, 63.560],
  ["M9", 24.084, 65.560],
  ["M9", 24.084, 67.560],
  ["M9", 24.084, 69.560],
  ["M9", 24.084, 71.560],
  ["M9", 18.884, 55.560],
  ["M9", 18.884, 57.560],
  ["M9", 18.884, 59.560],
  ["M9", 18.884, 61.560],
  ["M9", 18.884, 63.560],
  ["M9", 18.884, 65.560],
  ["M9", 18.884, 67.560],
  ["M9", 18.884, 69.560],
  ["M9", 18.884, 71.560],
  ["M9", 13.684, 55.560],
  ["M9", 13.684, 57.560],
  ["M9", 13.684, 59.560],
  ["M9", 13.684, 61.560],
  ["M9", 13.684, 63.560],
  ["M9", 13.684, 65.560],
  ["M9", 13.684, 67.560],
  ["M9", 13.684, 69.560],
  ["M9", 13.684, 71.560],
  ["M9", 122.884, 55.560],
  ["M9", 122.884, 57.560],
  ["M9", 122.884, 59.560],
  ["M9", 122.884, 61.560],
  ["M9", 122.884, 63.560],
  ["M9", 122.884, 65.560],
  ["M9", 122.884, 67.560],
  ["M9", 122.884, 69.560],
  ["M9", 122.884, 71.560],
  ["M9", 117.684, 55.560],
  ["M9", 117.684, 57.560],
  ["M9", 117.684, 59.560],
  ["M9", 117.684, 61.560],
  ["M9", 117.684, 63.560],
  ["M9", 117.684, 65.560],
  ["M9", 117.684, 67.560],
  ["M9", 117.684, 69.560],
  ["M9", 117.684, 71.560],
  ["M9", 112.484, 55.560],
  ["M9", 112.484, 57.560],
  ["M9", 112.484, 59.560],
  ["M9", 112.484, 61.560],
  ["M9", 112.484, 63.560],
  ["M9", 112.484, 65.560],
  ["M9", 112.484, 67.560],
  ["M9", 112.484, 69.560],
  ["M9", 112.484, 71.560],
  ["M9", 221.684, 55.560],
  ["M9", 221.684, 57.560],
  ["M9", 221.684, 59.560],
  ["M9", 221.684, 61.560],
  ["M9", 221.684, 63.560],
  ["M9", 221.684, 65.560],
  ["M9", 221.684, 67.560],
  ["M9", 221.684, 69.560],
  ["M9", 221.684, 71.560],
  ["M9", 216.484, 55.560],
  ["M9", 216.484, 57.560],
  ["M9", 216.484, 59.560],
  ["M9", 216.484, 61.560],
  ["M9", 216.484, 63.560],
  ["M9", 216.484, 65.560],
  ["M9", 216.484, 67.560],
  ["M9", 216.484, 69.560],
  ["M9", 216.484, 71.560],
  ["M9", 211.284, 55.560],
  ["M9", 211.284, 57.560],
  ["M9", 211.284, 59.560],
  ["M9", 211.284, 61.560],
  ["M9", 211.284, 63.560],
  ["M9", 211.284, 65.560],
  ["M9", 211.284, 67.560],
  ["M9", 211.284, 69.560],
  ["M9", 211.284, 71.560],
  ["M9", 76.084, 105.560],
  ["M9", 76.084, 107.560],
  ["M9", 76.084, 109.560],
  ["M9", 76.084, 111.560],
  ["M9", 76.084, 113.560],
  ["M9", 76.084, 115.560],
  ["M9", 76.084, 117.560],
  ["M9", 76.084, 119.560],
  ["M9", 76.084, 121.560],
  ["M9", 70.884, 105.560],
  ["M9", 70.884, 107.560],
  ["M9", 70.884, 109.560],
  ["M9", 70.884, 111.560],
  ["M9", 70.884, 113.560],
  ["M9", 70.884, 115.560],
  ["M9", 70.884, 117.560],
  ["M9", 70.884, 119.560],
  ["M9", 70.884, 121.560],
  ["M9", 65.684, 105.560],
  ["M9", 65.684, 107.560],
  ["M9", 65.684, 109.560],
  ["M9", 65.684, 111.560],
  ["M9", 65.684, 113.560],
  ["M9", 65.684, 115.560],
  ["M9", 65.684, 117.560],
  ["M9", 65.684, 119.560],
  ["M9", 65.684, 121.560],
  ["M9", 60.484, 105.560],
  ["M9", 60.484, 107.560],
  ["M9", 60.484, 109.560],
  ["M9", 60.484, 111.560],
  ["M9", 60.484, 113.560],
  ["M9", 60.484, 115.560],
  ["M9", 60.484, 117.560],
  ["M9", 60.484, 119.560],
  ["M9", 60.484, 121.560],
  ["M9", 174.884, 105.560],
  ["M9", 174.884, 107.560],
  ["M9", 174.884, 109.560],
  ["M9", 174.884, 111.560],
  ["M9", 174.884, 113.560],
  ["M9", 174.884, 115.560],
  ["M9", 174.884, 117.560],
  ["M9", 174.884, 119.560],
  ["M9", 174.884, 121.560],
  ["M9", 169.684, 105.560],
  ["M9", 169.684, 107.560],
  ["M9", 169.684, 109.560],
  ["M9", 169.684, 111.560],
  ["M9", 169.684, 113.560],
  ["M9", 169.684, 115.560],
  ["M9", 169.684, 117.560],
  ["M9", 169.684, 119.560],
  ["M9", 169.684, 121.560],
  ["M9", 164.484, 105.560],
  ["M9", 164.484, 107.560],
  ["M9", 164.484, 109.560],
  ["M9", 164.484, 111.560],
  ["M9", 164.484, 113.560],
  ["M9", 164.484, 115.560],
  ["M9", 164.484, 117.560],
  ["M9", 164.484, 119.560],
  ["M9", 164.484, 121.560],
  ["M9", 24.084, 155.560],
  ["M9", 24.084, 157.560],
  ["M9", 24.084, 159.560],
  ["M9", 24.084, 161.560],
  ["M9", 24.084, 163.560],
  ["M9", 24.084, 165.560],
  ["M9", 24.084, 167.560],
  ["M9", 24.084, 169.560],
  ["M9", 24.084, 171.560],
  ["M9", 18.884, 155.560],
  ["M9", 18.884, 157.560],
  ["M9", 18.884, 159.560],
  ["M9", 18.884, 161.560],
  ["M9", 18.884, 163.560],
  ["M9", 18.884, 165.560],
  ["M9", 18.884, 167.560],
  ["M9", 18.884, 169.560],
  ["M9", 18.884, 171.560],
  ["M9", 13.684, 155.560],
  ["M9", 13.684, 157.560],
  ["M9", 13.684, 159.560],
  ["M9", 13.684, 161.560],
  ["M9", 13.684, 163.560],
  ["M9", 13.684, 165.560],
  ["M9", 13.684, 167.560],
  ["M9", 13.684, 169.560],
  ["M9", 13.684, 171.560],
  ["M9", 122.884, 155.560],
  ["M9", 122.884, 157.560],
  ["M9", 122.884, 159.560],
  ["M9", 122.884, 161.560],
  ["M9", 122.884, 163.560],
  ["M9", 122.884, 165.560],
  ["M9", 122.884, 167.560],
  ["M9", 122.884, 169.560],
  ["M9", 122.884, 171.560],
  ["M9", 117.684, 155.560],
  ["M9", 117.684, 157.560],
  ["M9", 117.684, 159.560],
  ["M9", 117.684, 161.560],
  ["M9", 117.684, 163.560],
  ["M9", 117.684, 165.560],
  ["M9", 117.684, 167.560],
  ["M9", 117.684, 169.560],
  ["M9", 117.684, 171.560],
  ["M9", 112.484, 155.560],
  ["M9", 112.484, 157.560],
  ["M9", 112.484, 159.560],
  ["M9", 112.484, 161.560],
  ["M9", 112.484, 163.560],
  ["M9", 112.484, 165.560],
  ["M9", 112.484, 167.560],
  ["M9", 112.484, 169.560],
  ["M9", 112.484, 171.560],
  ["M9", 221.684, 155.560],
  ["M9", 221.684, 157.560],
  ["M9", 221.684, 159.560],
  ["M9", 221.684, 161.560],
  ["M9", 221.684, 163.560],
  ["M9", 221.684, 165.560],
  ["M9", 221.684, 167.560],
  ["M9", 221.684, 169.560],
  ["M9", 221.684, 171.560],
  ["M9", 216.484, 155.560],
  ["M9", 216.484, 157.560],
  ["M9", 216.484, 159.560],
  ["M9", 216.484, 161.560],
  ["M9", 216.484, 163.560],
  ["M9", 216.484, 165.560],
  ["M9", 216.484, 167.560],
  ["M9", 216.484, 169.560],
  ["M9", 216.484, 171.560],
  ["M9", 211.284, 155.560],
  ["M9", 211.284, 157.560],
  ["M9", 211.284, 159.560],
  ["M9", 211.284, 161.560],
  ["M9", 211.284, 163.560],
  ["M9", 211.284, 165.560],
  ["M9", 211.284, 167.560],
  ["M9", 211.284, 169.560],
  ["M9", 211.284, 171.560],
]
