# ==============================================================================
# layout.tcl : credit clamp on revision B's spare gates
# ==============================================================================

source flow/txe_top/setup.tcl
source $::env(ECO_HOOKS)
source $::env(ECO_CUTS)

set ::clock_tree_built 1
load_top_modes base
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set summary $build/reports/8_eco_summary.txt
set changes $build/reports/8_eco_changes.txt

# ------------------------------------------------------------------------------
# Timing of the base
# ------------------------------------------------------------------------------
# Worst setup slack at SS from the returned credit's registers and into the
# credit counters, the two groups of paths that the clamp lengthens.
proc clamp_slacks {} {
    set slacks {}
    foreach side {-from -to} cells {u_txq.credit_return* u_txq.g_queue*.credit*} {
        set paths [find_timing_paths $side [get_cells $cells -filter "is_sequential"] -path_delay max -scenes ss \
            -group_path_count 1 -sort_by_slack]
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    return $slacks
}

extract_for_timing $rules
read_modes
report_top_timing $build/reports/8_eco_timing.txt "base, extracted"
set base_setup [worst_slack -max -scene ss]
set base_hold  [worst_slack -min -scene ff]
lassign [clamp_slacks] base_returned base_counters

# ------------------------------------------------------------------------------
# Named nets
# ------------------------------------------------------------------------------
# Every register is a scan flop with QN alone, so each named net holds the
# inverse of its register.
proc register_net {key} {
    set inst [$::block findInst [dict get $::eco_registers $key]]
    if {$inst eq "NULL"} {
        error "eco: register $key ([dict get $::eco_registers $key]) not found"
    }
    set pin [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "eco: register $key has no QN net"
    }
    return [$pin getNet]
}

# The returned credit of each queue stands on one net, inverted, with one
# load on the counter's side and one on the ready side. The mapping below is
# made for that structure alone.
foreach queue {0 1} {
    foreach side {counter ready} {
        if {[llength $eco_loads($queue,$side)] != 1} {
            error "eco: queue $queue has [llength $eco_loads($queue,$side)] $side loads, the mapping takes one"
        }
        lassign [lindex $eco_loads($queue,$side) 0] load_name load_pin carrier_name polarity
        if {$polarity != 1} {
            error "eco: queue $queue carries the returned credit as it is, the mapping takes it inverted"
        }
        set load($queue,$side) [[$block findInst $load_name] findITerm $load_pin]
        set carrier($queue,$side) [$block findNet $carrier_name]
    }
    if {$carrier($queue,counter) ne $carrier($queue,ready)} {
        error "eco: queue $queue carries its returned credit on two nets"
    }
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# A spare is a dont_touch gate whose output is open and whose inputs all hang
# on nets of tie cells. Tie cells are the cells with an output and no input.
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        return [expr {[llength [signal_iterms $inst INPUT]] == 0}]
    }
    return 0
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    set inputs  [signal_iterms $inst INPUT]
    set outputs [signal_iterms $inst OUTPUT]
    if {![llength $inputs] || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] ne "NULL"} continue
    set tied 1
    foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![driven_by_tie $net]} {
            set tied 0
        }
    }
    if {!$tied} continue
    set box [$inst getBBox]
    dict set spares [$inst getName] [list [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spares found: [dict size $spares]"

# ------------------------------------------------------------------------------
# Gate mapping
# ------------------------------------------------------------------------------
# Each queue takes ten spares, and both share the map_load inverter. From
# the inverted returned credit and the registers' QN nets:
#   accept      NOR2   returned credit high and map_load low
#   bit i       XNOR2  credit bit i equal to start bit i (i = 0, 1, 2)
#   low pair    NAND2  not (bit 0 and bit 1)
#   high pair   NAND2  not (bit 2 and credit bit 3 low)
#   counter     OAI22  not (accept and the counter off its start value)
#   start low   NAND2  start bit 0 or 1 set
#   start high  INV    start bit 2 set
#   ready       OAI22  not (accept and a start value other than 0)
# A group holds one OAI22 and one AOI22, so the counter and ready gates may
# take either. An OAI22 uses three pins and keeps B2 on the tie-low net; an
# AOI22 takes accept on both A1 and B1. Both give not (accept and (x or y)).
set gates [dict create]
proc gate {name args} {
    dict set ::gates $name $args
}

proc clamp_gate {name x y accept} {
    gate $name OAI22x1 [list A1 $x A2 $y B1 $accept] AOI22x1 [list A1 $accept A2 $x B1 $accept B2 $y]
}

gate map_load INVx1 [list A [register_net map_load]]
foreach queue {0 1} {
    set prefix q$queue
    gate ${prefix}_accept NOR2x1 [list A $carrier($queue,counter) B map_load]
    foreach bit {0 1 2} {
        gate ${prefix}_bit$bit XNOR2x1 [list A [register_net credit_${queue}_$bit] B [register_net start_${queue}_$bit]]
    }
    gate ${prefix}_low_pair   NAND2x1 [list A ${prefix}_bit0 B ${prefix}_bit1]
    gate ${prefix}_high_pair  NAND2x1 [list A ${prefix}_bit2 B [register_net credit_${queue}_3]]
    gate ${prefix}_start_low  NAND2x1 [list A [register_net start_${queue}_0] B [register_net start_${queue}_1]]
    gate ${prefix}_start_high INVx1   [list A [register_net start_${queue}_2]]
    clamp_gate ${prefix}_counter ${prefix}_low_pair  ${prefix}_high_pair  ${prefix}_accept
    clamp_gate ${prefix}_ready   ${prefix}_start_low ${prefix}_start_high ${prefix}_accept
}

# ------------------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------------------
# Each gate takes the free spare of its kind nearest the load given below:
# the queue's ready or counter pin, or the spares of the gates that it
# drives. The gates go from the loads backwards, the queues in turn. accept
# drives both sides of its queue but is placed toward the ready gate, whose
# path is the send path, and the ready side is taken first at each step.
set order {
    q0_ready       {load 0 ready}
    q1_ready       {load 1 ready}
    q0_counter     {load 0 counter}
    q1_counter     {load 1 counter}
    q0_accept      q0_ready
    q1_accept      q1_ready
    map_load       {q0_accept q1_accept}
    q0_start_low   q0_ready
    q1_start_low   q1_ready
    q0_start_high  q0_ready
    q1_start_high  q1_ready
    q0_low_pair    q0_counter
    q1_low_pair    q1_counter
    q0_high_pair   q0_counter
    q1_high_pair   q1_counter
    q0_bit0        q0_low_pair
    q1_bit0        q1_low_pair
    q0_bit1        q0_low_pair
    q1_bit1        q1_low_pair
    q0_bit2        q0_high_pair
    q1_bit2        q1_high_pair
}
set chosen [dict create]

proc target_of {toward} {
    if {[lindex $toward 0] eq "load"} {
        lassign $toward - queue side
        return [lrange [$::load($queue,$side) getAvgXY] 1 2]
    }
    set x 0
    set y 0
    foreach gate $toward {
        lassign [dict get $::spares [lindex [dict get $::chosen $gate] 0]] - gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    return [list [expr {$x / [llength $toward]}] [expr {$y / [llength $toward]}]]
}

set taken {}
foreach {name toward} $order {
    set kinds [dict get $gates $name]
    lassign [target_of $toward] target_x target_y
    set best ""
    set best_distance 1e18
    foreach spare [lsort [dict keys $spares]] {
        lassign [dict get $spares $spare] master x y
        set kind [lindex [split $master _] 0]
        if {![dict exists $kinds $kind] || $spare in $taken} continue
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$distance < $best_distance} {
            set best [list $spare $kind]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free [join [dict keys $kinds] " or "] spare for $name"
    }
    dict set chosen $name $best
    lappend taken [lindex $best 0]
}

# ------------------------------------------------------------------------------
# Held clock nets
# ------------------------------------------------------------------------------
# The router also moves clock trunks that lie in the way, whatever their
# wire type, and no cell may change to rebalance the tree. Each clock net's
# wire is therefore set aside and its shapes stand in as special wires, which
# the router must leave alone. The wire is put back after the route.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}

set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set signatures [$net getName] [wire_signature $net]
    }
}

set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    wire_as_special_wires $net
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts "clock nets held: [llength $held]"

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Only the pins that the mapping uses leave their tie nets. The database
# refuses to change a pin of a dont_touch cell or net, so exactly the spares
# used lose that mark for good, and the tie nets that lose a pin lose it
# only while their pins are changed.
global_route -start_incremental

set touched {}
proc touch {net} {
    if {$net ni $::touched} {
        lappend ::touched $net
    }
}

set outputs [dict create]
foreach {name toward} $order {
    set net [odb::dbNet_create $block eco2_$name]
    $net setSigType SIGNAL
    dict set outputs $name $net
    touch $net
}

set used {}
set marked {}
foreach {name toward} $order {
    lassign [dict get $chosen $name] spare kind
    set inputs [dict get $gates $name $kind]
    set inst [$block findInst $spare]
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        set net [expr {[dict exists $outputs $source] ? [dict get $outputs $source] : $source}]
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {[$tie isDoNotTouch]} {
            $tie setDoNotTouch 0
            lappend marked $tie
        }
        touch $tie
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    set tied {}
    foreach iterm [signal_iterms $inst INPUT] {
        if {[[$iterm getMTerm] getName] ni [dict keys $inputs]} {
            lappend tied "[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
        }
    }
    [lindex [signal_iterms $inst OUTPUT] 0] connect [dict get $outputs $name]
    lappend used [list [$inst getName] $name [dict keys $inputs] $tied]
}

# The counter and ready gates take the loads off the returned credit
foreach queue {0 1} {
    foreach side {counter ready} {
        touch $carrier($queue,$side)
        $load($queue,$side) disconnect
        $load($queue,$side) connect [dict get $outputs q${queue}_$side]
    }
}
foreach net $marked {
    $net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
set length_before 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr length_before [$wire getLength]
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_command [list detailed_route_within $route_time_limit \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $build/reports/8_eco_drc.rpt \
    -verbose              1]
tee -variable routing $route_command
set drc_count [lindex [regexp -all -inline -line {Number of violations = (\d+)} $routing] end]
if {$drc_count eq ""} {
    error "the router reported no violation count"
}

foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
check_placement -verbose

# Every net whose wire differs from the base is counted, the touched nets
# and any neighbour that the router moved. A clock net among them would
# mean the hold failed.
set length_after 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        incr length_after [[$net getWire] getLength]
    }
}
set touched_names [lmap net $touched {$net getName}]
set rerouted {}
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $signatures $name]} {
        if {$name in $touched_names} {
            lappend rerouted $name
        }
        continue
    }
    if {[wire_signature $net] eq [dict get $signatures $name]} continue
    if {[$net getSigType] eq "CLOCK"} {
        error "eco: clock net $name changed while it was held"
    }
    lappend rerouted $name
    if {$name ni $touched_names} {
        lappend moved $name
    }
}

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------
extract_for_timing $rules
read_modes
report_top_timing $build/reports/8_eco_timing.txt "after the clamp, extracted" -append
set checks {max_delay min_delay max_slew max_capacitance max_fanout}
set violations 0
foreach check $checks {
    incr violations [count_violations $check]
}
lassign [clamp_slacks] returned_slack counters_slack

save_stage 8_eco

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set out [open $changes w]
puts $out "# spares used: instance, gate, pins used, pins left tied"
foreach entry $used {
    lassign $entry spare name pins tied
    puts $out [format "%-22s %-16s %-12s %s" $spare $name [join $pins ,] [expr {[llength $tied] ? [join $tied ", "] : "-"}]]
}
puts $out "# nets routed again"
puts $out [join [lsort $touched_names] \n]
puts $out "# nets rerouted, whose wires differ from the base"
puts $out [join [lsort $rerouted] \n]
puts $out "# neighbours moved by the router"
puts $out [join [lsort $moved] \n]
close $out

set tied_pins 0
foreach entry $used {
    incr tied_pins [llength [lindex $entry 3]]
}
set out [open $summary w]
puts $out [format "%-30s %8d" "spares used" [llength $used]]
puts $out [format "%-30s %8d" "pins left tied" $tied_pins]
puts $out [format "%-30s %8d" "clock nets held" [llength $held]]
puts $out [format "%-30s %8d" "nets routed again" [llength $touched]]
puts $out [format "%-30s %8d" "nets rerouted" [llength $rerouted]]
puts $out [format "%-30s %8d" "neighbours moved" [llength $moved]]
puts $out [format "%-30s %8.1f um" "wire of the touched nets before" [expr {double($length_before) / $units}]]
puts $out [format "%-30s %8.1f um" "wire of the touched nets after" [expr {double($length_after) / $units}]]
puts $out [format "%-30s %8d" "router violations" $drc_count]
puts $out [format "%-30s %8d" "timing violations" $violations]
puts $out [format "%-30s %8.1f ps" "setup wns ss before" $base_setup]
puts $out [format "%-30s %8.1f ps" "hold wns ff before" $base_hold]
puts $out [format "%-30s %8.1f ps" "setup wns ss after" [worst_slack -max -scene ss]]
puts $out [format "%-30s %8.1f ps" "hold wns ff after" [worst_slack -min -scene ff]]
puts $out [format "%-30s %8.1f ps" "returned credit setup before" $base_returned]
puts $out [format "%-30s %8.1f ps" "returned credit setup after" $returned_slack]
puts $out [format "%-30s %8.1f ps" "credit counters setup before" $base_counters]
puts $out [format "%-30s %8.1f ps" "credit counters setup after" $counters_slack]
close $out

if {$drc_count > 0} {
    error "eco: the router left $drc_count violations"
}
if {$violations > 0} {
    error "eco: $violations timing or electrical violations after the change"
}
