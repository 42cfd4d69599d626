# ==============================================================================
# clone_gates.tcl : clock-gate cloning by sink location
# ==============================================================================

# A clock gate that drives hundreds of registers gets a three-level tree of
# its own, about 170 ps at SS, and the tree builder then delays every free
# register by as much, so the gate's enable loses that time. Each gate with
# more than 32 sinks is split here into clones that share its clock,
# enable and test enable, each driving one cluster of nearby sinks.
set clone_limit 32

# Halve a list of {iterm x y} at the median of its longer side until every
# part holds at most the limit.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_sinks [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set cloned 0
set added  0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set gated  [$output getNet]
    if {$gated eq "NULL"} continue

    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $clone_limit} continue

    set clusters [split_sinks $sinks $clone_limit]
    set index 0
    foreach cluster $clusters {
        set sx 0
        set sy 0
        foreach sink $cluster {
            set sx [expr {$sx + [lindex $sink 1]}]
            set sy [expr {$sy + [lindex $sink 2]}]
        }
        set cx [expr {int($sx / [llength $cluster])}]
        set cy [expr {int($sy / [llength $cluster])}]

        # The first cluster keeps the gate itself.
        if {$index == 0} {
            $gate setLocation $cx $cy
        } else {
            set name  "[$gate getName]_clone$index"
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $cx $cy
            $clone setPlacementStatus PLACED
            incr added
        }
        incr index
    }
    incr cloned
}
utl::info FLW 44 "$cloned clock gates over $clone_limit sinks split, $added clones added"
