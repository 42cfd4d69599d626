# ==============================================================================
# checks.tcl : item and verdict lines of the own checks
# ==============================================================================

set passed 0
set failed 0

proc check {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $item: $detail"
    } else {
        incr failed
        puts "FAIL  $item: $detail"
    }
}

# A check that passed no item fails as well.
proc finish {name} {
    global passed failed
    puts "$name check: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}
