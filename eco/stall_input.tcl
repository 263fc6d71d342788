# STALL_INPUT from release 2.1: a transit flag from spare cells, and the
# count's enable taken as the missing-brick source and the flag
#
#   transit' = reset ? 0 : take ? !tlast : transit
#   enable   = missing_brick & transit
#
# The spare flop has only QN, so it holds transit and the gates work on its
# inverse: transit' = !(take & tlast | !take & !transit | reset).

# Logic that the change joins
set missing_register [find_cell {u_sequencer.missing_brick$*}]
set tready_register [find_cell {u_stream_in.s_axis_tready$_DFF_PN0_}]
set reset_driver [find_cell {u_control.u_core_reset.u_bypass}]
set block [ord::get_db_block]

proc tree_nets {net parity} {
  set nets {}
  foreach item [repeater_tree $net] {
    lassign $item found inversions
    if {$inversions == $parity} {
      lappend nets $found
    }
  }
  return $nets
}

# Nets with a load other than a repeater
proc logic_nets {nets} {
  set used {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![is_repeater [$iterm getInst]]} {
        lappend used $net
        break
      }
    }
  }
  return $used
}

set tvalid_nets [logic_nets [tree_nets [[$block findBTerm s_axis_tvalid] getNet] 0]]
set tready_nets [logic_nets [tree_nets [pin_net $tready_register QN] 1]]
set tlast_nets [logic_nets [tree_nets [[$block findBTerm s_axis_tlast] getNet] 0]]
set reset_nets [tree_nets [pin_net $reset_driver Y] 0]
set missing_nets [tree_nets [pin_net $missing_register QN] 1]
set missing_inverse_nets [tree_nets [pin_net $missing_register QN] 0]

# The counter's enable pins: loads of the missing-brick source whose fan-out
# ends at STALL_INPUT's register alone
set counter_pins {}
foreach net $missing_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_repeater [$iterm getInst]]} {
      continue
    }
    set registers [reached_registers $iterm]
    set counter [lsearch -all -inline -glob $registers {u_control.u_regfile.stall_input_count*}]
    if {[llength $counter] == [llength $registers]} {
      lappend counter_pins $iterm
    } elseif {[llength $counter]} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches STALL_INPUT and other registers"
    }
  }
}
if {![llength $counter_pins]} {
  error "no pin of the missing-brick source reaches STALL_INPUT alone"
}
set counter_cells [lsort -unique [lmap iterm $counter_pins { [$iterm getInst] getName }]]
puts "ECO: STALL_INPUT's enable on [llength $counter_pins] pins of $counter_cells"

# The take strobe: the input FIFO's gate of tvalid and tready
set take NULL
foreach net $tvalid_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match AND2* [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [list [pin_net $inst A] [pin_net $inst B]]
    foreach other $tready_nets {
      if {$other in $inputs && $net in $inputs} {
        set take [pin_net $inst Y]
      }
    }
  }
}
if {$take eq "NULL"} {
  error "no gate of s_axis_tvalid and s_axis_tready found"
}
puts "ECO: take strobe [$take getName]"

# Places: the flag by the input FIFO's ready register, the enable by the counter
set flag_place [center $tready_register]
set sum_x 0
set sum_y 0
foreach name $counter_cells {
  lassign [center [$block findInst $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set enable_place [list [expr {$sum_x / [llength $counter_cells]}] [expr {$sum_y / [llength $counter_cells]}]]

set flag [take_spare flop $flag_place]
set flag_place [center $flag]
set take_inverter [take_spare inv $flag_place]
set next_gate [take_spare ao22 $flag_place]
set reset_inverter [take_spare inv $flag_place]
set reset_gate [take_spare nor2 $flag_place]
set enable_gate [take_spare nor2 $enable_place]

# Wiring
set transit_n [new_net eco_transit_n]
set take_n [new_net eco_take_n]
set next_n [new_net eco_transit_next_n]
set reset [new_net eco_core_reset]
set next [new_net eco_transit_next]
set enable [new_net eco_count_stall_input]

join_pin $flag QN $transit_n
join_pin $take_inverter A $take
join_pin $take_inverter Y $take_n
join_pin $next_gate A1 $take
join_pin $next_gate A2 [nearest_net $tlast_nets $flag_place]
join_pin $next_gate B1 $take_n
join_pin $next_gate B2 $transit_n
join_pin $next_gate Y $next_n
join_pin $reset_inverter A [nearest_net $reset_nets $flag_place]
join_pin $reset_inverter Y $reset
join_pin $reset_gate A $next_n
join_pin $reset_gate B $reset
join_pin $reset_gate Y $next
join_pin $flag D $next
join_chain $flag

join_pin $enable_gate A [nearest_net $missing_inverse_nets $enable_place]
join_pin $enable_gate B $transit_n
join_pin $enable_gate Y $enable
foreach iterm $counter_pins {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $enable
}
