# Hold margins by class of endpoint
# On the second full pass, sign-off read hold up to 18.6 ps worse than the global route at the SRAM
# data inputs, and up to 5.3 ps worse near zero slack elsewhere. At the chain heads the gap was
# 16.4 ps (the burst register in shift mode), because their scan input delay counts from the mean
# clock arrival and a head flop can sit late in its tree. Repair takes one margin, so the SRAM
# clock pins and the chain heads get extra hold uncertainty, in the flow's sessions only. The
# heads are 16 short legs from the scan inputs, so their margin is generous.
set hold_margin 8
set hold_margin_extra {macro_data 12 chain_head 20}

proc chain_head_clock_pins {} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    lappend pins [sta::find_pin [$inst getName]/CLK]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $pins
}

proc set_hold_margins {} {
    set clock_uncertainty 8
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk}} {
                lappend macro_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set head_pins [chain_head_clock_pins]
    if {![llength $macro_pins] || ![llength $head_pins]} {
        error "hold margins: [llength $macro_pins] SRAM clock pins and [llength $head_pins] chain heads found"
    }
    set_clock_uncertainty -hold [expr {$clock_uncertainty + [dict get $::hold_margin_extra macro_data]}] $macro_pins
    set_clock_uncertainty -hold [expr {$clock_uncertainty + [dict get $::hold_margin_extra chain_head]}] $head_pins
    puts "hold margins: $::hold_margin ps, [llength $macro_pins] SRAM clock pins and [llength $head_pins] chain heads more"
}
