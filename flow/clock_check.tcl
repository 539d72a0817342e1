# A spare flop's clock pin is tied low, so it is the one register clock pin allowed without a clock.
# Returns the other unclocked register clock pins.
proc unclocked_registers {} {
    # OpenSTA alone (the hand-off check) has no logger to tee
    if {[llength [info commands utl::teeStringBegin]]} {
        utl::teeStringBegin
        check_setup -verbose -no_clock
        set log [utl::teeStringEnd]
    } else {
        sta::redirect_string_begin
        check_setup -verbose -no_clock
        set log [sta::redirect_string_end]
    }
    set unclocked [regexp -all -inline -line {^  \S+$} $log]
    set count 0
    regexp {There (?:is|are) (\d+) unclocked} $log -> count
    if {$count != [llength $unclocked]} {
        error "check_setup reports $count unclocked register pin(s) and lists [llength $unclocked]"
    }
    return [lmap pin [lsearch -all -inline -not -glob $unclocked "  $::spare_prefix*/CLK"] {string trim $pin}]
}

proc check_clocks {label} {
    if {![check_setup -verbose -multiple_clock -loops -generated_clocks]} {
        error "check_setup failed on $label"
    }
    set unclocked [unclocked_registers]
    if {[llength $unclocked] > 0} {
        error "$label: [llength $unclocked] register clock pin(s) without a clock:\n[join $unclocked \n]"
    }
}
