# ============================================================================
# prove.tcl  Shift paths are no functional paths
# ============================================================================

# The functional SDC of the top declares the paths into every scan
# flip-flop's SI pin and every tile's scan_in pin false, since scan_en is
# held at 0 in functional mode. This script proves the three facts that the
# exception rests on, on a placed or routed database:
#
#   1. Each scan flip-flop master in the design has a next state that does
#      not depend on SI while SE is 0 (from its Liberty function, all
#      assignments of the other inputs enumerated).
#   2. Every SE pin is driven from the port scan_en through buffers and an
#      even number of inverters, so scan_en at 0 puts 0 on every SE pin.
#   3. Every scan_in port reaches, through buffers and inverters, only SI
#      pins of scan flip-flops or the scan_in pin of a hardened block, whose
#      own proof covers what lies behind it.
#
# The functional SDC of the top also declares the setup paths to the scan_out
# ports false: the ports carry the chains' last bits, which a tester reads
# in shift mode only. The fourth fact is that they carry nothing else:
#
#   4. Every scan_out port is driven, through buffers and inverters only,
#      by the output of a scan flip-flop that ends a chain (its output
#      reaches no SI pin and no block's scan_in pin) or by a hardened
#      block's scan_out pin.
#
# Environment:
#   PROVE_ODB   database to read
#   PROVE_LIBS  Liberty files that hold the scan flip-flops' functions
#   PROVE_SCAN_EN  name of the scan enable port (default scan_en)
#   PROVE_SCAN_OUT pattern of the scan output ports (default scan_out*)
#
# It prints PROVE PASS or stops with PROVE FAIL and the first reason.

proc fail {message} {
    puts "PROVE FAIL: $message"
    exit 1
}

foreach name {PROVE_ODB PROVE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set scan_en_name [expr {[info exists ::env(PROVE_SCAN_EN)] ? $::env(PROVE_SCAN_EN) : "scan_en"}]

if {![file exists $::env(PROVE_ODB)]} { fail "no database $::env(PROVE_ODB)" }
read_db $::env(PROVE_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Masters: scan flip-flops, buffers and inverters
# ----------------------------------------------------------------------------

# Signal pins of a master by direction
proc master_pins {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend names [$mterm getName] }
    }
    return $names
}

# Liberty text of every cell: {cell {function of each output, ff next_state}}
proc read_functions {files} {
    set cells {}
    foreach file $files {
        if {![file exists $file]} { fail "no Liberty file $file" }
        set channel [open $file rb]
        if {[string match *.gz $file]} { zlib push gunzip $channel }
        fconfigure $channel -translation auto
        set cell ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
                set pin ""
                dict set cells $cell {}
            } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set pin $name
            } elseif {$cell ne "" && [regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> expression]} {
                dict set cells $cell next_state $expression
            } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> expression]} {
                dict set cells $cell function $pin $expression
            }
        }
        close $channel
    }
    return $cells
}

# Value of a Liberty expression over {name value}; an unknown token fails
proc evaluate {expression values} {
    set tcl ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+()^]|\s+|\S} $expression] {
        if {[regexp {^\s+$} $token]} continue
        if {[regexp {^[A-Za-z_]} $token]} {
            if {![dict exists $values $token]} { fail "unknown name $token in '$expression'" }
            append tcl [dict get $values $token]
        } else {
            switch -- $token {
                "!" { append tcl "!" }
                "*" { append tcl "&&" }
                "+" { append tcl "||" }
                "^" { append tcl "^" }
                "(" - ")" { append tcl $token }
                default { fail "unparsed token '$token' in '$expression'" }
            }
        }
    }
    return [expr "($tcl) ? 1 : 0"]
}

set functions [read_functions [regexp -all -inline {\S+} $::env(PROVE_LIBS)]]

set scan_masters {}
set buffer_masters {}
set inverter_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_masters $name] || [dict exists $buffer_masters $name] || [dict exists $inverter_masters $name]} continue
    set inputs [master_pins $master INPUT]
    if {"SI" in $inputs && "SE" in $inputs} {
        dict set scan_masters $name 1
    } elseif {[llength $inputs] == 1 && [dict exists $functions $name function]} {
        set outputs [dict get $functions $name function]
        if {[dict size $outputs] != 1} continue
        set expression [dict get $outputs [lindex [dict keys $outputs] 0]]
        set input [lindex $inputs 0]
        set low  [evaluate $expression [list $input 0]]
        set high [evaluate $expression [list $input 1]]
        if {$low == 0 && $high == 1} { dict set buffer_masters $name 1 }
        if {$low == 1 && $high == 0} { dict set inverter_masters $name 1 }
    }
}
if {[dict size $scan_masters] == 0} { fail "the design has no scan flip-flop" }

# ----------------------------------------------------------------------------
# 1. Next state independent of SI while SE is 0
# ----------------------------------------------------------------------------

foreach name [dict keys $scan_masters] {
    if {![dict exists $functions $name next_state]} { fail "no next_state for $name in PROVE_LIBS" }
    set expression [dict get $functions $name next_state]
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]]
    if {"SI" ni $names || "SE" ni $names} { fail "$name: next state '$expression' names no SI or SE" }
    set others [lsearch -all -inline -not -regexp $names {^(SI|SE)$}]
    set count [llength $others]
    for {set code 0} {$code < (1 << $count)} {incr code} {
        set values [list SE 0]
        for {set bit 0} {$bit < $count} {incr bit} {
            lappend values [lindex $others $bit] [expr {($code >> $bit) & 1}]
        }
        set with_low  [evaluate $expression [concat $values [list SI 0]]]
        set with_high [evaluate $expression [concat $values [list SI 1]]]
        if {$with_low != $with_high} { fail "$name: next state depends on SI with SE at 0 ($values)" }
    }
    puts "1. $name: next state '$expression' is independent of SI with SE at 0"
}

# ----------------------------------------------------------------------------
# Fan-out through buffers and inverters
# ----------------------------------------------------------------------------

# {sink parity}: every input pin reached from a net, with the number of
# inverters on the way modulo 2. Buffers and inverters are walked through.
proc reach {net parity buffers inverters} {
    set sinks {}
    set queue [list [list $net $parity]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set through -1
            if {[dict exists $buffers $master]} { set through $parity }
            if {[dict exists $inverters $master]} { set through [expr {1 - $parity}] }
            if {$through < 0} {
                lappend sinks [list $iterm $parity]
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $through]
                }
            }
        }
    }
    return $sinks
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return "NULL" }
    return [$bterm getNet]
}

# ----------------------------------------------------------------------------
# 2. Every SE pin at scan_en's value
# ----------------------------------------------------------------------------

set net [port_net $block $scan_en_name]
if {$net eq "NULL"} { fail "no port $scan_en_name" }
set se_reached {}
foreach sink [reach $net 0 $buffer_masters $inverter_masters] {
    lassign $sink iterm parity
    if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_masters [[[$iterm getInst] getMaster] getName]]} {
        if {$parity != 0} { fail "[[$iterm getInst] getName]/SE is inverted from $scan_en_name" }
        dict set se_reached [[$iterm getInst] getName] 1
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![dict exists $scan_masters [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $se_reached [$inst getName]]} {
        fail "[$inst getName]/SE is not driven from $scan_en_name through buffers"
    }
}
puts "2. $scan_flops scan flip-flops: every SE pin is driven from $scan_en_name through buffers and an even number of inverters"

# ----------------------------------------------------------------------------
# 3. scan_in ports reach only SI pins and blocks' scan_in pins
# ----------------------------------------------------------------------------

set ports 0
set sinks_total 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} continue
    incr ports
    set net [$bterm getNet]
    if {$net eq "NULL"} { fail "[$bterm getName] is unconnected" }
    set sinks [reach $net 0 $buffer_masters $inverter_masters]
    if {![llength $sinks]} { fail "[$bterm getName] reaches no pin" }
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI" && [dict exists $scan_masters [$master getName]]} continue
        if {[$master isBlock] && [string match "scan_in*" $pin]} continue
        fail "[$bterm getName] reaches [$inst getName]/$pin ([$master getName])"
    }
    incr sinks_total [llength $sinks]
}
if {$ports == 0} { fail "the design has no scan_in port" }
puts "3. $ports scan_in ports reach $sinks_total pins, each an SI pin or a hardened block's scan_in"

# ----------------------------------------------------------------------------
# 4. scan_out ports carry only the ends of chains
# ----------------------------------------------------------------------------

set scan_out_pattern [expr {[info exists ::env(PROVE_SCAN_OUT)] ? $::env(PROVE_SCAN_OUT) : "scan_out*"}]

# The one output pin that drives a net, or NULL
proc net_driver {net} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} { return "NULL" }
    return [lindex $drivers 0]
}

set ports 0
foreach bterm [$block getBTerms] {
    if {![string match $scan_out_pattern [$bterm getName]]} continue
    if {[$bterm getIoType] ne "OUTPUT"} { fail "[$bterm getName] is no output" }
    incr ports
    set net [$bterm getNet]
    if {$net eq "NULL"} { fail "[$bterm getName] is unconnected" }
    # Back through buffers and inverters to the first other driver
    set steps 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { fail "[$bterm getName]: net [$net getName] has no single driving pin" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $buffer_masters $master] && ![dict exists $inverter_masters $master]} break
        set input [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set net [[lindex $input 0] getNet]
        if {$net eq "NULL"} { fail "[$bterm getName]: [$inst getName] has no input net" }
        if {[incr steps] > 1000} { fail "[$bterm getName]: buffer chain does not end" }
    }
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![string match "scan_out*" $pin]} { fail "[$bterm getName] is driven by [$inst getName]/$pin of a block" }
        continue
    }
    if {![dict exists $scan_masters $master]} {
        fail "[$bterm getName] is driven by [$inst getName]/$pin ($master), no scan flip-flop"
    }
    foreach sink [reach [$driver getNet] 0 $buffer_masters $inverter_masters] {
        set iterm [lindex $sink 0]
        set sink_pin [[$iterm getMTerm] getName]
        set sink_master [[$iterm getInst] getMaster]
        if {($sink_pin eq "SI" && [dict exists $scan_masters [$sink_master getName]])
            || ([$sink_master isBlock] && [string match "scan_in*" $sink_pin])} {
            fail "[$bterm getName] is driven by [$inst getName], which shifts on into [[$iterm getInst] getName]/$sink_pin: not the end of a chain"
        }
    }
}
if {$ports == 0} { fail "the design has no port matching $scan_out_pattern" }
puts "4. $ports ports matching $scan_out_pattern: each carries a chain's last flip-flop or a block's scan_out"

puts "PROVE PASS"
