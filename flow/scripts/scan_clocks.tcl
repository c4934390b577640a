namespace eval scan {
    variable asynchronous_ports {reset_n apb_reset_n}
    variable roots [dict create]
}

proc scan::driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
        return $output
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc scan::clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
            return $iterm
        }
        if {[[$inst getMaster] isBlock] && [string match -nocase "*clk" [$mterm getName]]} {
            return $iterm
        }
    }
    return ""
}

# spare flops stay off the chains until an ECO takes one
proc scan::is_register {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [scan::clock_pin $inst] ne "" && [$inst findITerm GCLK] eq "NULL"}]
}

# clock port behind a clock pin
# the trace passes clock gates, buffers and inverters, and gives an empty name where it meets anything else.
proc scan::clock_root {iterm} {
    variable roots
    set start [$iterm getNet]
    if {[dict exists $roots $start]} {
        return [dict get $roots $start]
    }
    set net $start
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [scan::driver $net]
        if {$source eq ""} {
            break
        }
        if {[string match "*dbBTerm*" $source]} {
            set root [$source getName]
            break
        }
        set inst [$source getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        set gate_clock [$inst findITerm CLK]
        if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [$gate_clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    dict set roots $start $root
    return $root
}
