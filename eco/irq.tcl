source [file join [file dirname [info script]] .. flow common.tcl]

# RELEASED BLOCK
# The routed database of release 1.3, with the changed constraints of this copy.
read_corner_libraries
set ::clock_tree_built 1
read_db $::env(ECO_START)
source $kit_platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
set released_nets {}
foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
}

# QUERIES
# Registers keep their RTL names, with the suffix that synthesis gives every flip-flop.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [plain_name $inst] -> name]} {
        dict lappend registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not one instance"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc output_of {name} {
    return [pin_net [register $name] Q]
}

proc input_of {name} {
    return [pin_net [register $name] D]
}

# NEW CELLS
# A new gate is named after the net it drives, with the prefix eco_. Inputs are given as pin and net pairs.
set added {}
proc add_cell {master name inputs {output ""}} {
    set lib_master [[ord::get_db] findMaster $master]
    if {![string match {*$_DFF_*} $name]} {
        set instance eco_$name
    } else {
        set instance $name
    }
    set inst [odb::dbInst_create $::block $lib_master $instance]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    if {$output ne ""} {
        set net [odb::dbNet_create $::block $name]
        [$inst findITerm $output] connect $net
    }
    lappend ::added $inst
    return $inst
}

proc out {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives nothing"
}

# A flip-flop's D pin leaves the net that fed it for the one given, and the old net is returned.
proc move_input {name net} {
    set data [[register $name] findITerm D]
    set old [$data getNet]
    $data disconnect
    $data connect $net
    return $old
}

# OUTPUT PIN
# irq leaves on the west edge among the APB outputs, two tracks from apb_pslverr and presetn.
set irq_net [odb::dbNet_create $block irq]
set irq_port [odb::dbBTerm_create $irq_net irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
place_pin -pin_name irq -layer Metal3 -location {0.360 802.620} -pin_size {0.720 0.200}

# ADDRESS DECODE
# IRQ_ENABLE is 0x020 and STATUS 0x008. The crossing holds the word address in csr_req_addr[12:2].
foreach bit {2 3 4 5 6 7 8 9 10 11 12} {
    set address($bit) [output_of "u_apb_cdc.csr_req_addr\[$bit\]"]
}
set high [add_cell sg13g2_nor4_1 irq_address_high \
    [list A $address(12) B $address(11) C $address(10) D $address(9)] Y]
set middle [add_cell sg13g2_nor4_1 irq_address_middle \
    [list A $address(8) B $address(7) C $address(6) D $address(4)] Y]
set low_enable [add_cell sg13g2_nor2_1 irq_address_low_enable [list A $address(3) B $address(2)] Y]
set low_status [add_cell sg13g2_nor2_1 irq_address_low_status [list A $address(5) B $address(2)] Y]
set enable_hit [add_cell sg13g2_and4_1 irq_enable_hit \
    [list A [out $high] B [out $middle] C [out $low_enable] D $address(5)] X]
set status_hit [add_cell sg13g2_and4_1 irq_status_hit \
    [list A [out $high] B [out $middle] C [out $low_status] D $address(3)] X]

# TRANSFER
# A memory access that ends in the same cycle takes the response, as in the released read path.
set request [output_of u_apb_cdc.csr_req_valid]
set write [output_of u_apb_cdc.csr_req_write]
set lane_acks [add_cell sg13g2_or4_1 irq_lane_acks [list \
    A [output_of u_lane0.mem_ack] B [output_of u_lane1.mem_ack] \
    C [output_of u_lane2.mem_ack] D [output_of u_lane3.mem_ack]] X]
set memory_idle [add_cell sg13g2_o21ai_1 irq_memory_idle \
    [list A1 [out $lane_acks] A2 [output_of u_window_close.mem_ack] B1 [output_of u_csr.mem_req]] Y]
set read_idle [add_cell sg13g2_nor2b_1 irq_read_idle [list A $write B_N [out $memory_idle]] Y]
set read [add_cell sg13g2_and2_1 irq_read [list A $request B [out $read_idle]] X]
set write_request [add_cell sg13g2_and2_1 irq_write_request [list A $request B $write] X]
set enable_read [add_cell sg13g2_and2_1 irq_enable_read [list A [out $read] B [out $enable_hit]] X]

# REGISTERS
# Each new flip-flop is a scan flop. Its clock, reset, scan enable and chain place come later.
set flops {}
proc add_flop {name data} {
    set escaped [string map {[ \\[ ] \\]} $name]
    set inst [add_cell sg13g2_sdfrbpq_1 "$escaped\$_DFF_PP0_" [list D $data]]
    set net [odb::dbNet_create $::block $escaped]
    [$inst findITerm Q] connect $net
    lappend ::flops $inst
    return $inst
}

set write_enable [add_flop u_csr.write_irq_enable \
    [out [add_cell sg13g2_and2_1 irq_write_enable [list A [out $write_request] B [out $enable_hit]] X]]]
foreach bit {1 2 3 4 5} {
    set data [output_of "u_apb_cdc.csr_req_wdata\[$bit\]"]
    set enable_mux($bit) [add_cell sg13g2_mux2_1 irq_enable_next_$bit [list S [out $write_enable] A1 $data] X]
    set enable($bit) [add_flop "u_csr.irq_enable\[$bit\]" [out $enable_mux($bit)]]
    [$enable_mux($bit) findITerm A0] connect [out $enable($bit)]
}

set frame_keep [add_cell sg13g2_nand2_1 irq_frame_done_keep \
    [list A [output_of u_csr.write_status] B [output_of "u_apb_cdc.csr_req_wdata\[5\]"]] Y]
set frame_next [add_cell sg13g2_a21o_1 irq_frame_done_next \
    [list A2 [out $frame_keep] B1 [output_of u_hop_monitor.hop_done]] X]
set frame_done [add_flop u_csr.frame_done [out $frame_next]]
[$frame_next findITerm A1] connect [out $frame_done]

# PENDING FLAG
# The next state of each status bit and enable, so that the flag changes with them.
set status_next(1) [input_of u_csr.overflow]
set status_next(2) [input_of u_csr.hop_blocked]
set status_next(3) [input_of u_csr.strobe_in_frame]
set status_next(4) [input_of u_csr.sample_overrun]
set status_next(5) [out $frame_next]
set pending_low [add_cell sg13g2_a22oi_1 irq_pending_low [list \
    A1 $status_next(1) A2 [out $enable_mux(1)] B1 $status_next(2) B2 [out $enable_mux(2)]] Y]
set pending_middle [add_cell sg13g2_a22oi_1 irq_pending_middle [list \
    A1 $status_next(3) A2 [out $enable_mux(3)] B1 $status_next(4) B2 [out $enable_mux(4)]] Y]
set pending_high [add_cell sg13g2_nand2_1 irq_pending_high [list A $status_next(5) B [out $enable_mux(5)]] Y]
set pending_next [add_cell sg13g2_nand3_1 irq_pending_next \
    [list A [out $pending_low] B [out $pending_middle] C [out $pending_high]] Y]
set pending [add_flop u_csr.irq_pending [out $pending_next]]

# READ DATA AND RESPONSE
# IRQ_ENABLE reads on bits 5:1 and FRAME_DONE on STATUS bit 5. The released response registers take the
# new terms in one gate ahead of their D pins, beside the released gate that drove the pin, so that the
# released read path, which arrives last, passes a single gate and keeps a short wire. 0x020 is no longer
# refused.
set changed_nets {}
set anchored [dict create]
foreach bit {1 2 3 4} {
    set gate [add_cell sg13g2_a21o_1 irq_read_data_$bit [list A1 [out $enable_read] A2 [out $enable($bit)]]]
    set net [odb::dbNet_create $block irq_read_data_$bit]
    [$gate findITerm X] connect $net
    set released_net [move_input "u_csr.rsp_rdata\[$bit\]" $net]
    [$gate findITerm B1] connect $released_net
    lappend changed_nets $released_net
    dict set anchored $gate [register "u_csr.rsp_rdata\[$bit\]"]
}

# Bit 5 reads IRQ_ENABLE[5] at 0x020 and FRAME_DONE at 0x008, never both.
set register_hit [add_cell sg13g2_or2_1 irq_register_hit [list A [out $enable_hit] B [out $status_hit]] X]
set register_read [add_cell sg13g2_and2_1 irq_register_read [list A [out $read] B [out $register_hit]] X]
set value [add_cell sg13g2_mux2_1 irq_read_value_5 [list S [out $enable_hit] A0 [out $frame_done] A1 [out $enable(5)]] X]
set gate [add_cell sg13g2_a21o_1 irq_read_data_5 [list A1 [out $register_read] A2 [out $value]] X]
set released_net [move_input "u_csr.rsp_rdata\[5\]" [out $gate]]
[$gate findITerm B1] connect $released_net
lappend changed_nets $released_net
dict set anchored $gate [register "u_csr.rsp_rdata\[5\]"]

set refused [add_cell sg13g2_inv_1 irq_enable_mapped [list A [out $enable_hit]] Y]
set gate [add_cell sg13g2_and2_1 irq_response_error [list B [out $refused]] X]
set released_net [move_input u_csr.rsp_error [out $gate]]
[$gate findITerm A] connect $released_net
lappend changed_nets $released_net
dict set anchored $gate [register u_csr.rsp_error]

# SYNCHRONIZER
set meta [add_flop u_irq_sync.meta [out $pending]]
set sync [add_flop u_irq_sync.q [out $meta]]

# irq leaves through a buffer beside its pin, as every port does.
set port_buffer [add_cell sg13g2_buf_1 irq_output [list A [out $sync]]]
[$port_buffer findITerm X] connect $irq_net

# PLACEMENT
# Each new cell starts at the mean place of the released cells and pins on its nets, new neighbours
# counted once they have a place. The response gates start at the released gate that they follow. The
# synchronizer and the port buffer stand beside the APB pins and the synchronizer's clock leaves, as the
# released ones do.
proc net_places {net self} {
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $self && [dict exists $::places $inst]} {
            lappend places [dict get $::places $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend places [list [$box xMin] [$box yMin]]
    }
    return $places
}

set places [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        dict set places $inst [$inst getLocation]
    }
}
lassign [[[register u_apb_cdc.u_ack_sync.q] getBBox] xMin] sync_x
lassign [[$irq_port getBBox] yMin] sync_y
dict for {gate flop} $anchored {
    set released_input [expr {[$gate findITerm B1] ne "NULL" ? "B1" : "A"}]
    dict set places $gate [[[[[$gate findITerm $released_input] getNet] getFirstOutput] getInst] getLocation]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        if {$inst in [list $meta $sync $port_buffer] || [dict exists $anchored $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach place [net_places $net $inst] {
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
                incr count
            }
        }
        if {$count} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

foreach inst [list $meta $sync] {
    dict set places $inst [list $sync_x $sync_y]
}
dict set places $port_buffer [list [[$irq_port getBBox] xMax] $sync_y]

# Released cells stay where they are, and the new ones take the nearest free sites, where fill gives way.
remove_fillers
foreach inst $added {
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# CLOCK, RESET AND SCAN ENABLE
# A new flip-flop joins the nearest net of the tree that already serves the same pin of a given register:
# the leaves below the same clock gate or clock port, the same reset or the scan enable. Only nets with room
# under the library's fanout limit of 8 are taken.
set fanout_limit 8
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && \
                ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [pin_net $inst A]
    }
}

# Only nets whose loads are all flip-flops count as leaves: the net that feeds a clock gate lies higher in
# the tree, and a flop hung there arrived 0.65 ns before the registers' mean.
proc flop_loads_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set tree_nets [dict create]
proc tree_nets {pin root} {
    if {![dict exists $::tree_nets $pin]} {
        set nets [dict create]
        foreach inst [$::block getInsts] {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $::released [$inst getName]] &&
                    [flop_loads_only [$iterm getNet]]} {
                dict set nets [$iterm getNet] 1
            }
        }
        set roots [dict create]
        foreach net [dict keys $nets] {
            dict lappend roots [tree_root $net] $net
        }
        dict set ::tree_nets $pin $roots
    }
    return [dict get $::tree_nets $pin $root]
}

proc join_tree {inst pin reference} {
    lassign [$inst getLocation] x y
    set best ""
    foreach net [tree_nets $pin [tree_root [pin_net $reference $pin]]] {
        if {[llength [$net getITerms]] - 1 >= $::fanout_limit} continue
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no $pin net of [plain_name $reference]'s tree has room for [plain_name $inst]"
    }
    [$inst findITerm $pin] connect $best
    puts [format "%s %s joins %s (%d loads, %.1f um from its nearest pin)" [plain_name $inst] $pin \
        [$best getName] [expr {[llength [$best getITerms]] - 2}] [microns $best_distance]]
}

# The status bits and the pending flag run on the engine clock, the enables and their write strobe on the
# clock that the transfer gate opens, the synchronizer on pclk, as in the RTL.
foreach inst [list $frame_done $pending] {
    join_tree $inst CLK [register u_csr.overflow]
    join_tree $inst RESET_B [register u_csr.overflow]
}
foreach inst [concat [list $write_enable] [lmap bit {1 2 3 4 5} { set enable($bit) }]] {
    join_tree $inst CLK [register u_csr.write_status]
    join_tree $inst RESET_B [register u_csr.write_status]
}
foreach inst [list $meta $sync] {
    join_tree $inst CLK [register u_apb_cdc.u_ack_sync.q]
    join_tree $inst RESET_B [register u_apb_cdc.u_ack_sync.q]
}
foreach inst $flops {
    join_tree $inst SCE [register u_csr.overflow]
}

# SCAN CHAINS
# The chains are followed from their scan inputs. Each new flip-flop goes into a chain ahead of the nearest
# released scan flop of its clock, chain 7 for pclk and the others for clk, so the synchronizer's first
# stage is never a chain's end.
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    # port buffers and hold cells may stand between two flops of a chain
    while {1} {
        set next ""
        set through ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set through [$iterm getInst]
            }
        }
        if {$next ne ""} {
            dict set chain_of $next $chain
            set net [pin_net $next Q]
        } elseif {$through ne ""} {
            set net [out $through]
        } else {
            break
        }
    }
}

set scan_followers {}
puts "[dict size $chain_of] scan flops in $scan_chain_count chains"
foreach {clock members} [list clk [concat [list $write_enable $frame_done $pending] \
        [lmap bit {1 2 3 4 5} { set enable($bit) }]] pclk [list $meta $sync]] {
    foreach inst $members {
        lassign [$inst getLocation] x y
        set nearest ""
        dict for {candidate chain} $chain_of {
            if {[lindex $scan_chain_clocks $chain] ne $clock} continue
            lassign [$candidate getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $candidate
                set nearest_distance $distance
            }
        }
        lappend scan_followers $nearest
        set scan_data [$nearest findITerm SCD]
        [$inst findITerm SCD] connect [$scan_data getNet]
        $scan_data disconnect
        $scan_data connect [out $inst]
        puts [format "%s enters chain %d ahead of %s" [plain_name $inst] [dict get $chain_of $nearest] \
            [plain_name $nearest]]
    }
}

# TAPS
# Every released net that a new cell reads is read through one new buffer beside the net's driver, so that
# the released paths keep their load. Read straight, the lane acknowledges slowed the read path into
# rsp_rdata by 0.6 ns, and the address bits, read by two new gates each, by 0.2 ns. A net whose released
# loads already reach the fanout limit is read at the output of a buffer that it drives.
proc released_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::released [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

# a net with room for one more load and whether it carries the signal inverted: the net itself, or the
# output of a buffer or inverter that it drives
proc tap_point {net {inverted 0}} {
    if {[released_loads $net] < $::fanout_limit} {
        return [list $net $inverted]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $::released [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set found [tap_point [out $inst] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set taps [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        if {![dict exists $released_nets [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
        if {$net in $changed_nets} continue
        set point [tap_point $net]
        if {$point eq ""} {
            error "[$net getName] and the buffers it drives have no room for a tap"
        }
        if {[lindex $point 0] ne $net} {
            $iterm disconnect
            $iterm connect [lindex $point 0]
        }
        dict lappend taps $point $iterm
    }
}
set count 0
dict for {point iterms} $taps {
    lassign $point net inverted
    set master [expr {$inverted ? "sg13g2_inv_1" : "sg13g2_buf_1"}]
    set tap [add_cell $master irq_tap_$count [list A $net] [expr {$inverted ? "Y" : "X"}]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [out $tap]
    }
    dict set places $tap [[[$net getFirstOutput] getInst] getLocation]
    $tap setLocation {*}[dict get $places $tap]
    $tap setPlacementStatus PLACED
    puts "[$net getName] read through [$tap getName] ($master)"
    incr count
}
puts "$count released nets read through a tap cell"

# The taps and clock loads stand where they were put, so they are legalized like the rest.
proc legalize {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
legalize

# ROUTING
# Only the nets that gained or lost a pin are routed again, the other wires stay as released.
proc route_again {nets} {
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file [file join $::build_dir reports irq_congestion.rpt]
    puts "[llength $nets] nets routed again"
    detailed_route -output_drc [file join $::build_dir reports irq_drc.rpt]
}

proc nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

set touched [nets_of $added]
dict set touched [$irq_net getName] $irq_net
foreach net $changed_nets {
    dict set touched [$net getName] $net
}
puts "[llength $added] cells added"
route_again [dict values $touched]

# The router's patches are lost once parasitics are extracted, so the layout is written first. Its vias
# keep the technology LEF's resistance, as release 1.3's database has them, because the views extract from
# the database: with the platform's values, which the wire estimates use, the views read clock-to-output
# up to 0.08 ns short.
foreach {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
write_db [file join $build_dir layout 13_irq_routed.odb]

# HOLD OF THE NEW PATHS
# The new functional ends, the released ones whose D pins the change reads or rewires, and the scan ends
# that the chains changed are read at the fast corner on the extracted wires. Each one below the margin is listed for a delay cell in the next step.
set hold_margin 0.1
proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set hold_ends {}
set changed_registers [concat [dict values $anchored] [lmap name {u_csr.overflow u_csr.hop_blocked
    u_csr.strobe_in_frame u_csr.sample_overrun} { register $name }]]
foreach inst [concat $flops $changed_registers] {
    lappend hold_ends func [plain_name $inst]/D
}
foreach inst [concat $flops $scan_followers] {
    lappend hold_ends shift [plain_name $inst]/SCD
}
set file [open [file join $build_dir layout 13_irq_ends.txt] w]
puts $file [join $hold_ends \n]
close $file
set listed [open [file join $build_dir layout 13_irq_hold.txt] w]
read_corner_parasitics
foreach mode {func shift} {
    if {$mode eq "shift"} {
        read_constraints $shift_sdc
        foreach corner {slow fast} {
            read_spef -corner $corner [file join $build_dir layout eco_$corner.spef]
        }
    }
    foreach {end_mode name} $hold_ends {
        if {$end_mode ne $mode} continue
        set slack [hold_slack [get_pins $name]]
        puts [format "%-5s %-45s hold %.3f ns" $mode $name $slack]
        if {$slack < $hold_margin} {
            puts $listed $name
        }
    }
}
close $listed
