source flow/settings.tcl
source flow/clock_check.tcl
set_thread_count $thread_count
set block_file_name $design.odb

proc stage_dir {stage} {
    set path $::build_dir/$stage
    file mkdir $path
    return $path
}

proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
        foreach master $::macro_masters {
            read_liberty -corner $corner $::sram_dir/lib/${master}_$::macro_corner($corner).lib
        }
    }
}

proc load_netlist {netlist} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef $::sram_dir/lef/$master.lef
    }
    read_libraries
    read_verilog $netlist
    link_design $::design
}

proc load_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage/$::block_file_name
}

# A get_* that matches nothing is only a warning in STA, so the log of the read is searched and any such
# warning stops the flow, as does anything that check_setup reports.
proc read_constraints {} {
    if {![file exists $::sdc_file]} {
        error "constraints $::sdc_file not found"
    }
    utl::teeStringBegin
    read_sdc $::sdc_file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
    if {[llength $unmatched] > 0} {
        error "[llength $unmatched] constraint(s) in $::sdc_file match nothing:\n[join $unmatched \n]"
    }
    # The functional constraints hold the shift enable by case analysis, which would leave its net of
    # some 3,000 scan flops unbuffered. The flow frees it and times it against clk_core, so that repair
    # buffers the net and later hold repair sees it.
    set enable [get_ports $::scan_enable_port]
    unset_case_analysis $enable
    set_input_delay 0.0 -clock [get_clocks $::scan_enable_clock] $enable

    check_clocks $::sdc_file
    check_endpoints

    set_timing_derate -early [expr {1.0 - $::derate}]
    set_timing_derate -late [expr {1.0 + $::derate}]
    set_max_transition $::max_transition [current_design]
    source $::platform_dir/setRC.tcl
}

# Scan data inputs stay unconnected until the chains are stitched, and are no endpoints before then.
# Every other unconstrained endpoint stops the flow.
proc check_endpoints {} {
    set open_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
                dict set open_inputs [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]] 1
            }
        }
    }
    set report_file [file join $::build_dir endpoints.rpt]
    check_setup -verbose -unconstrained_endpoints > $report_file
    set endpoints {}
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        if {[regexp {^  (\S+)$} $line -> name] && ![dict exists $open_inputs $name]} {
            lappend endpoints $name
        }
    }
    close $report
    if {[llength $endpoints] > 0} {
        error "[llength $endpoints] unconstrained endpoint(s): [lrange $endpoints 0 19]"
    }
}

proc check_supplies {} {
    set open_supplies {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open_supplies] > 0} {
        error "[llength $open_supplies] supply pin(s) unconnected: [lrange $open_supplies 0 19]"
    }
}

proc routing_setup {} {
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
    dict for {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc write_stage {stage} {
    write_db [stage_dir $stage]/$::block_file_name
}
