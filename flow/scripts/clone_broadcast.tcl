# One register copy for each partition on the top's broadcast inputs of the partitions.
#
# The RTL gives each partition its own reset register (part_rst_n[k]), and the BIST sequencer's outputs are
# registered once for all eight. Synthesis merges equal registers, so one flop at the top then drives a pin on
# every partition across the die: flat timing on the placed databases read -130.1 ps in func at the merged
# reset register and -180.7 ps in tap at the BIST broadcast registers, and the TAP's test-mode register drove
# test_mode to all eight with slews up to 4.17 ns (top-route-2). Here every net that a clk register or the
# test-mode register drives, directly or through up to three buffers or inverters, and that reaches pins of
# more than one partition, gets a copy of its register and of those gates for each further partition, so that
# the placer can put each copy beside its partition. The copies take the same inputs, so each is the same
# register; the first partition on the net keeps the original, with the loads that are not partition pins.
# Sourced by floorplan_top.tcl before the scan swap, which then turns the clk copies into scan flops.

proc clone_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a clk register, or the TAP's test-mode register on tck
proc clone_is_clk_flop {inst clock_net} {
  if {![regexp {^DFF[A-Z]*x[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    return 0
  }
  if {[[$inst findITerm CLK] getNet] eq $clock_net} {
    return 1
  }
  return [regexp {^u_tap\.(test_mode|testctl_q)\$} [$inst getName]]
}

proc clone_copy_inst {block inst name} {
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  if {$copy eq "NULL"} {
    error "clone: cannot create $name"
  }
  return $copy
}

proc clone_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "clone: cannot create net $name"
  }
  return $net
}

proc clone_broadcast {block partitions clock_net} {
  # partition pins of each net that the top drives into the partitions
  set loads [dict create]
  dict for {index inst} $partitions {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      dict lappend loads [$net getName] [list $index $iterm]
    }
  }
  set cloned_flops 0
  set cloned_gates 0
  set cloned_nets 0
  dict for {net_name pins} $loads {
    set indices [lsort -unique -integer [lmap pin $pins {lindex $pin 0}]]
    if {[llength $indices] < 2} {
      continue
    }
    set net [$block findNet $net_name]
    set driver [clone_driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    # the register, and the buffers and inverters between it and the net, nearest the register first
    set gates {}
    set flop_output $driver
    while {[regexp {^(INV|BUF)x} [[[$flop_output getInst] getMaster] getName]] && [llength $gates] < 3} {
      set gates [linsert $gates 0 [$flop_output getInst]]
      set gate_in_net [[[$flop_output getInst] findITerm A] getNet]
      if {$gate_in_net eq "NULL"} {
        break
      }
      set flop_output [clone_driver_of $gate_in_net]
      if {$flop_output eq "NULL"} {
        break
      }
    }
    if {$flop_output eq "NULL" || ![clone_is_clk_flop [$flop_output getInst] $clock_net]} {
      continue
    }
    set flop [$flop_output getInst]
    set output_pin [[$flop_output getMTerm] getName]
    foreach index [lrange $indices 1 end] {
      set copy_flop [clone_copy_inst $block $flop "[$flop getName]_p$index"]
      foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy_flop findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set out_net [clone_new_net $block "[[$flop_output getNet] getName]_p$index"]
      [$copy_flop findITerm $output_pin] connect $out_net
      incr cloned_flops
      foreach gate $gates {
        set copy_gate [clone_copy_inst $block $gate "[$gate getName]_p$index"]
        [$copy_gate findITerm A] connect $out_net
        set out_net [clone_new_net $block "[[[$gate findITerm Y] getNet] getName]_p$index"]
        [$copy_gate findITerm Y] connect $out_net
        incr cloned_gates
      }
      incr cloned_nets
      foreach pin $pins {
        lassign $pin pin_index iterm
        if {$pin_index == $index} {
          $iterm disconnect
          $iterm connect $out_net
        }
      }
    }
  }
  puts "clone_broadcast: $cloned_flops register copies and $cloned_gates gate copies on $cloned_nets partition nets"
  return $cloned_flops
}

set clone_clock [[$block findBTerm clk] getNet]
if {$clone_clock eq "NULL"} {
  error "clone_broadcast: clk has no net"
}
if {[clone_broadcast $block $partitions $clone_clock] == 0} {
  error "clone_broadcast: no broadcast register found; the reset and BIST registers were expected"
}
