source [file join [file dirname [info script]] scan_clocks.tcl]

# sources of a net
# the search passes at most gates cells of more than one input, and any number of buffers and inverters.
proc scan::fanin {net gates} {
    set found {}
    set source [scan::driver $net]
    if {$source eq ""} {
        return $found
    }
    if {[string match "*dbBTerm*" $source]} {
        return [list $source]
    }
    set inst [$source getInst]
    if {[scan::is_register $inst] || [[$inst getMaster] isBlock]} {
        return [list $inst]
    }
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs $input
        }
    }
    set left [expr {[llength $inputs] > 1 ? $gates - 1 : $gates}]
    if {$left < 0} {
        return $found
    }
    foreach input $inputs {
        lappend found {*}[scan::fanin [$input getNet] $left]
    }
    return $found
}

# register pins, macro pins and ports a net reaches
proc scan::fanout {net gates} {
    set found {}
    if {[llength [$net getBTerms]]} {
        lappend found {*}[$net getBTerms]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan::is_register $inst] || [[$inst getMaster] isBlock]} {
            lappend found $iterm
            continue
        }
        set outputs {}
        set inputs 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend outputs $pin
            }
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                incr inputs
            }
        }
        set left [expr {$inputs > 1 ? $gates - 1 : $gates}]
        if {$left < 0} {
            lappend found $iterm
            continue
        }
        foreach output $outputs {
            lappend found {*}[scan::fanout [$output getNet] $left]
        }
    }
    return $found
}

# database
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    read_db $::env(INPUT_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]

# register domains
set registers {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[scan::is_register $inst]} {
        lappend registers $inst
        dict set domain $inst [scan::clock_root [scan::clock_pin $inst]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set domain $inst [scan::clock_root [scan::clock_pin $inst]]
    }
}

# synchronizer first stages
# a first stage takes a foreign register or an asynchronous reset pin and feeds exactly one register of its own
# domain. It keeps its plain flop, so that no scan path ever ends on or passes through it.
set unscanned [dict create]
set reset_first_stages {}
foreach inst $registers {
    set data [$inst findITerm D]
    set output [$inst getFirstOutput]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set own [dict get $domain $inst]
    set foreign ""
    set reset_port ""
    foreach source [scan::fanin [$data getNet] 0] {
        if {[string match "*dbBTerm*" $source] && [$source getName] in $scan::asynchronous_ports} {
            set reset_port [$source getName]
            set foreign "reset synchronizer first stage ($reset_port)"
        }
    }
    foreach source [scan::fanin [$data getNet] 2] {
        if {$reset_port eq "" && ![string match "*dbBTerm*" $source] && [dict get $domain $source] ne $own} {
            set foreign "synchronizer first stage (from [dict get $domain $source])"
        }
    }
    if {$foreign eq ""} {
        continue
    }
    set loads [scan::fanout [$output getNet] 2]
    if {[llength $loads] != 1 || [string match "*dbBTerm*" [lindex $loads 0]]} {
        continue
    }
    set next [[lindex $loads 0] getInst]
    if {[scan::is_register $next] && [dict get $domain $next] eq $own} {
        dict set unscanned $inst $foreign
        if {$reset_port ne ""} {
            lappend reset_first_stages $inst
        }
    }
}

# reset synchronizer second stages
foreach inst $registers {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [dict exists $unscanned $inst]} {
        continue
    }
    foreach source [scan::fanin [$data getNet] 0] {
        if {$source in $reset_first_stages} {
            dict set unscanned $inst "reset synchronizer second stage"
        }
    }
}

# scan enable net
set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL"} {
    error "scan_replace: the block has no scan_enable port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_enable]
    $enable_port connect $enable_net
}

# swap flops for their scan twins
# the new cell takes the old one's name, place and nets. SI closes on the cell's own QN until stitching, so the
# pin is never left floating and placement sees no extra net.
set swapped 0
foreach inst $registers {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $unscanned $inst]} {
        puts "scan_replace: left $name ($master): [dict get $unscanned $inst]"
        continue
    }
    if {[regexp {^(DLL|DHL)} $master]} {
        continue
    }
    if {[regexp {^SDF[HL]} $master]} {
        continue
    }
    if {![regsub {^DFF([HL])QNx([123])_} $master {SDF\1x\2_} twin]} {
        error "scan_replace: $name ($master) has no scan twin"
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "scan_replace: $twin is not in the libraries"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {![dict exists $nets QN]} {
        set own_net [odb::dbNet_create $block "${name}_scan_out"]
        [$scan_inst findITerm QN] connect $own_net
        dict set nets QN $own_net
    }
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan_replace: [llength $registers] registers, $swapped swapped, [dict size $unscanned] left as plain flops"

if {$standalone} {
    write_db $::env(OUTPUT_DB)
}
