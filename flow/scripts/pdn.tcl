# ==============================================================================
# pdn.tcl : power grid from the cell rails to the bump straps
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Corridor
# ------------------------------------------------------------------------------

# The pass-through bus owns the M5 and M7 tracks of the corridor between its
# two stages. Obstructions there keep straps and via stacks out while the grid
# is built, and are removed afterwards so the router can use the tracks. The
# stages themselves keep their straps: without them the north stage read the
# worst drop of the die (2.76% on VDD) right under a VDD bump. The
# obstructions stop two rows short of each stage, so that the straps reach
# the rail on the stage's edge. Cut at the edge, that VSS rail was fed only
# from the corridor's sides, 18 um apart, and read 3.48% at sign-off (R21).
set north    [lindex [[$block findRegion north_stage] getBoundaries] 0]
set south    [lindex [[$block findRegion south_stage] getBoundaries] 0]
set margin   [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keep_out {}
foreach layer {M5 M7} {
    lappend keep_out [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$north xMin] [expr {[$south yMax] + $margin}] [$north xMax] [expr {[$north yMin] - $margin}]]
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M5 straps stand every 2.7 um, twice the kit's usual density, because the
# rails between straps took most of the drop: 4.5% with straps every 5.4 um,
# 2.3% every 2.7 um, in the placed estimate at 189 mW. M6 and M7 only carry
# that current a few microns up to M8, so they are narrower than before
# (0.160 and 0.288 um, from 0.288 and 0.544), which frees a third of the M6
# and M7 tracks that the grid took. On the R21 placement at its sign-off
# power, the estimate's worst drop rose from 2.24% to 2.60%, while a sparser
# M6 or M7 raised it to 2.7 to 3.8%. M8 and M9 carry nothing but power, so
# they are wide (1.6 um, under the 2 um maximum) and dense (1 um spacing,
# the rule for that width).
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.128 -pitch 5.40 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.20 -offset 0.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.20 -offset 0.800

# Via arrays above M5 are spread to the spacing rules of V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The SRAM supplies are M4 bars, tied to the M5 straps that cross them.
define_pdn_grid -name rams -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram7_256x34 fakeram7_64x28} \
    -halo  {1.0 1.0 1.0 1.0}

add_pdn_connect -grid rams -layers {M4 M5}

pdngen

foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
}
