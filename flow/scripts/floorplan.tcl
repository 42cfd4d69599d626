# ==============================================================================
# floorplan.tcl : die, macros, corridor, pins, taps and power grid
# ==============================================================================

set_thread_count $::env(THREADS)

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc masters_of {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            dict set found [$inst getName] $inst
        }
    }
    lmap key [lsort -dictionary [dict keys $found]] {dict get $found $key}
}

# ------------------------------------------------------------------------------
# Netlist and views
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message PPL 70

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The die is sized from the scan netlist, so the flops are swapped before sizing.
if {[file exists flow/scripts/scan_swap.tcl]} {
    source flow/scripts/scan_swap.tcl
} else {
    utl::warn FLW 1 "################################################################"
    utl::warn FLW 1 "flow/scripts/scan_swap.tcl is missing: flops are NOT scan flops"
    utl::warn FLW 1 "################################################################"
}

# ------------------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was frozen at RTL freeze, from the first scan netlist at 53%
# utilization and an aspect of 4:3. Rows and M2 tracks repeat every 0.27 um
# and M4 tracks every 0.048 um, so the core height and its bottom edge are
# whole 2.16 um steps, and the journal rows flush with both core edges keep
# their pins on M4 tracks. A later netlist is placed in the same outline.
set die_width   236.250
set die_height  177.120
set side_margin 2.484
set margin      2.16
set site_width  0.054
set row_height  0.27
set core_x0     $side_margin
set core_y0     $margin
set core_x1     [expr {$die_width - $side_margin}]
set core_y1     [expr {$die_height - $margin}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

puts "Die size"
puts [format "  standard cells, scan netlist  %10.1f um2" $cell_area]
puts [format "  macros                        %10.1f um2" $macro_area]
puts [format "  core utilization              %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  core                          %10.3f x %.3f um" $core_width $core_height]
puts [format "  die, margins %.3f and %.3f  %10.3f x %.3f um, aspect %.4f" \
    $side_margin $margin $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $::env(PLACE_SITE)

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Columns, west to east
# ------------------------------------------------------------------------------

# West region (intake, APB, settings macro), corridor, journal rows with their
# pin channels, east region (acks, retransmission, framers).
set journal    [masters_of $block fakeram_256x64]
set tables     [masters_of $block fakeram7_256x34]
set settings   [masters_of $block fakeram7_64x28]
set ram_width  [microns [[[lindex $journal 0] getMaster] getWidth]]
set ram_height [microns [[[lindex $journal 0] getMaster] getHeight]]
set tab_width  [microns [[[lindex $tables 0] getMaster] getWidth]]

if {[llength $journal] != 8 || [llength $tables] != 2 || [llength $settings] != 1} {
    utl::error FLW 2 "expected 8 journal, 2 table and 1 settings macros"
}

# A pin channel holds the read-data registers and about five hold buffers on
# each of the 74 macro inputs that face it (twice that between two pairs).
set channel     8.64
set halo        1.08
set corridor    [snap_up 18.0 $site_width]
set row_length  [expr {3 * $channel + 4 * $ram_width + $tab_width}]
set side_width  [expr {($core_width - $corridor - $row_length) / 2.0}]
set corridor_x0 [expr {$core_x0 + [snap $side_width $site_width]}]
set corridor_x1 [expr {$corridor_x0 + $corridor}]
set row_x0      [expr {$corridor_x1 + $channel}]

puts [format "Columns: west %.2f, corridor %.2f, journal rows %.2f, east %.2f um" \
    [expr {$corridor_x0 - $core_x0}] $corridor $row_length \
    [expr {$core_x1 - $corridor_x1 - $row_length}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Slots lie on every second track of each layer. Pins take evenly spaced slots
# in the order given, with a gap between interfaces, so each bus stays in bit
# order and neighbouring pins mostly alternate between the two layers.
proc place_edge {side layers low high groups {gap 8} {count 0}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set slots {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set grid  [$block findTrackGrid $layer]
        if {$side in {west east}} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set tracks [lmap track $tracks {
            if {$track < [dbu $low] || $track > [dbu $high]} continue
            set track
        }]
        foreach {track skip} $tracks {
            lappend slots [list $track $name [microns [$layer getWidth]]]
        }
    }
    set slots [lsort -integer -index 0 $slots]
    if {$side in {west east}} {
        set slots [lreverse $slots]
    }

    set used [expr {$gap * ([llength $groups] - 1)}]
    foreach group $groups {
        incr used [llength $group]
    }
    set count [expr {max($count, $used)}]
    if {$count > [llength $slots]} {
        utl::error FLW 3 "$side edge: $count pins for [llength $slots] slots"
    }
    set step [expr {double([llength $slots]) / $count}]

    set index 0
    foreach group $groups {
        foreach port $group {
            lassign [lindex $slots [expr {int($index * $step)}]] track layer width
            set track [microns $track]
            switch $side {
                west  {set location [list [microns [$die xMin]] $track]}
                east  {set location [list [microns [$die xMax]] $track]}
                north {set location [list $track [microns [$die yMax]]]}
                south {set location [list $track [microns [$die yMin]]]}
            }
            if {$side in {west east}} {
                set size [list 0.192 $width]
            } else {
                set size [list $width 0.192]
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
                -force_to_die_boundary -placed_status
            incr index
        }
        incr index $gap
    }
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$term getName]]} continue
            $term getName
        }]]
        if {$found eq {}} {
            utl::error FLW 4 "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

place_edge west {M4 M6} $core_y0 $core_y1 [list \
    [ports wr_*] [ports cpl_*] [ports apb_p*] [ports scan_*] \
    [ports clk rst_n apb_clk apb_rst_n]]

place_edge east {M4 M6} $core_y0 $core_y1 [list \
    [ports lnk_*] [ports ack_*]]

# The south edge is spread for the north count, so pt_in[i] and pt_out[i]
# line up and every bit runs straight down the corridor.
set north_pins [ports pt_in* fab_clk fab_rst_n]
set pin_low    [expr {$corridor_x0 + 0.5}]
set pin_high   [expr {$corridor_x1 - 0.5}]
place_edge north {M5 M7} $pin_low $pin_high [list $north_pins] 0
place_edge south {M5 M7} $pin_low $pin_high [list [ports pt_out*]] 0 [llength $north_pins]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro pins sit 0.060 um above a multiple of 0.048 in the macro, so an origin
# on the 0.048 grid puts every pin on an M4 track. Bank 0 is flush with the
# north core edge and bank 1 with the south edge. Each row is two back-to-back
# pairs (pins out, into the channels) and the bank's table facing east.
proc place_ram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu [snap $y 0.048]]
    $inst setPlacementStatus FIRM
}

foreach inst $journal {
    regexp {u_bank(\d)_m(\d)} [$inst getName] -> bank index
    set y     [expr {$bank == 0 ? $core_y1 - $ram_height : $core_y0}]
    set pair  [expr {$index / 2}]
    set x     [snap_up [expr {$row_x0 + $pair * (2 * $ram_width + $channel)}] $site_width]
    set side  [expr {$index % 2}]
    place_ram $inst [expr {$x + $side * $ram_width}] $y [expr {$side ? "MY" : "R0"}]
}

foreach inst $tables {
    regexp {u_table(\d)} [$inst getName] -> bank
    set y [expr {$bank == 0 ? $core_y1 - $ram_height : $core_y0}]
    set x [snap_up [expr {$row_x0 + 2 * (2 * $ram_width + $channel)}] $site_width]
    place_ram $inst $x $y MY
}

# The settings macro stands by the intake, level with the middle of the write
# pins, its back to the corridor and its pins toward the intake registers.
set inst   [lindex $settings 0]
set width  [microns [[$inst getMaster] getWidth]]
set height [microns [[$inst getMaster] getHeight]]
set pin_y  0.0
foreach port [ports wr_*] {
    set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {$pin_y + [microns [$box yCenter]]}]
}
set pin_y [expr {$pin_y / [llength [ports wr_*]]}]
set x     [snap [expr {$corridor_x0 - 2 * $halo - $width}] $site_width]
place_ram $inst $x [expr {$pin_y - $height / 2}] R0

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Pin channels: global placement may fill a quarter of each, and the rest is
# left for hold buffers on the macro inputs and for the wires into the pins.
# At half, the placer filled the channels beside the south table with slot
# cluster 13, whose nets then crossed the table, where M6 is the only
# horizontal layer, and the global route overflowed there (R23).
set channels {}
foreach inst [concat $journal $tables $settings] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[microns [$box xMin]] - $channel}]
    } else {
        set x0 [microns [$box xMax]]
    }
    set x0 [expr {max($x0, $core_x0)}]
    set x1 [expr {min($x0 + $channel, $core_x1)}]
    dict set channels [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]] 1
}
foreach region [dict keys $channels] {
    create_blockage -region $region -max_density 25
}

# Corner above the south table and the last south journal macro. Slot logic
# packed there joined across the table, over which M6 is the only horizontal
# layer, and the global route overflowed 138 edges between x 155 and 180 um
# up to 24 um above the macro row. Held to 35% there, it routed with none (R23).
set table [$block findInst u_deptab.u_table1]
set last  [$block findInst u_journal.u_bank1_m3]
set x0    [expr {[microns [[$last getBBox] xMin]] + 6.0}]
set x1    [expr {[microns [[$table getBBox] xMax]] + $channel}]
set y0    [microns [[$table getBBox] yMax]]
create_blockage -region [list [expr {$x0 - 6.0}] $y0 $x0 [expr {$y0 + 24.0}]] -max_density 55
create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + 24.0}]] -max_density 35

# Pass-through corridor: the first stage along the north edge, the second
# along the south edge, and no standard cell between them. Synthesis names
# the second stage after pt_out, so it is found as the pass-through flops
# that are not north_q.
proc stage_flops {block stage} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "*u_passthru*" $name] || ![[$inst getMaster] isSequential]} continue
        if {[string match "*north_q*" $name] != ($stage eq "north")} continue
        if {![regexp {\[(\d+)\\?\]} $name -> bit]} {
            utl::error FLW 6 "$name carries no bit index"
        }
        dict set found $bit $inst
    }
    lmap bit [lsort -integer [dict keys $found]] {dict get $found $bit}
}

set north_flops [stage_flops $block north]
set south_flops [stage_flops $block south]
foreach flops [list $north_flops $south_flops] {
    if {[llength $flops] != 288} {
        utl::error FLW 5 "found [llength $flops] pass-through flops in a stage, expected 288"
    }
}

# Each stage is a block of flop columns under the pins, bit i in the column
# below pt_in[i] (above pt_out[i]). Flops take every second row, leaving the
# row beside each for its reset gate and buffers.
set flop_width   [microns [[[lindex $north_flops 0] getMaster] getWidth]]
set endcap       [microns [[$db findMaster $::env(TAP_CELL)] getWidth]]
set usable       [expr {$corridor - 2 * $endcap}]
set columns      [expr {int(floor($usable / $flop_width))}]
set depth        [expr {int(ceil(288.0 / $columns))}]
set stage_height [snap_up [expr {2 * $depth * $row_height}] 2.16]
set north_y0     [expr {$core_y1 - $stage_height}]
set south_y1     [expr {$core_y0 + $stage_height}]
set column_pitch [expr {floor($usable / $columns / $site_width) * $site_width}]
puts [format "Corridor: x %.3f to %.3f um, stages %.2f um deep, %d columns of %d flops" \
    $corridor_x0 $corridor_x1 $stage_height $columns $depth]

# Rows are cut at the macros before the stage flops are placed. tapcell
# leaves a row that holds a placed instance uncut (ODB-0386), and the pin
# channels of the journal rows in the stage rows then had no tap within 40 um.
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# Rows are cut at the corridor between the two stages, so no cell can land
# there.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu $south_y1] || [$box yMax] > [dbu $north_y0]} continue
    if {[$box xMax] <= [dbu $corridor_x0] || [$box xMin] >= [dbu $corridor_x1]} continue
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [lindex [$row getOrigin] 1]
    set west   [expr {([dbu $corridor_x0] - [$box xMin]) / $pitch}]
    set east   [expr {([$box xMax] - [dbu $corridor_x1]) / $pitch}]
    odb::dbRow_destroy $row
    if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west $pitch
    }
    if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site [dbu $corridor_x1] $y $orient HORIZONTAL $east $pitch
    }
}

proc row_orient {block y} {
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == [dbu $y]} {
            return [$row getOrient]
        }
    }
    utl::error FLW 7 "no row at y $y um"
}

foreach {flops edge_y step} [list $north_flops [expr {$core_y1 - $row_height}] -1 \
                                  $south_flops $core_y0 1] {
    foreach inst $flops bit [lsearch -all $flops *] {
        set column [expr {$bit * $columns / 288}]
        set level  [expr {$bit - int(ceil($column * 288.0 / $columns))}]
        set x      [expr {$corridor_x0 + $endcap + $column * $column_pitch}]
        set y      [expr {$edge_y + $step * 2 * $level * $row_height}]
        $inst setOrient [row_orient $block $y]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }
}

create_blockage -region [list $corridor_x0 $south_y1 $corridor_x1 $north_y0]

# The stage areas are kept as regions, which later steps read as the corridor.
foreach {stage y0 y1 flops} [list north $north_y0 $core_y1 $north_flops south $core_y0 $south_y1 $south_flops] {
    set region [odb::dbRegion_create $block ${stage}_stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $corridor_x0] [dbu $y0] [dbu $corridor_x1] [dbu $y1]
    foreach inst $flops {
        $region addInst $inst
    }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# ------------------------------------------------------------------------------
# Power grid and bumps
# ------------------------------------------------------------------------------

source flow/scripts/pdn.tcl
source flow/scripts/bumps.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Macros: fixed, R0 or MY, inside the core and clear of each other
set core   [$block getCoreArea]
set placed {}
foreach inst [concat $journal $tables $settings] {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 10 "$name is [$inst getPlacementStatus] [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 11 "$name lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 12 "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Pins: every port placed
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 13 "port [$term getName] has no pin"
    }
}

# Supplies: both grids in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used   [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Utilization with taps: %.2f%%" [expr {100.0 * $used / ($core_width * $core_height)}]]

write_db $::env(PNR_DIR)/1_floorplan.odb
