set block [ord::get_db_block]

proc is_buffer {inst} {
  get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer
}

proc is_inverter {inst} {
  get_property [get_lib_cells [[$inst getMaster] getName]] is_inverter
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc input_port_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Sizes of a cell's own kind in the SLVT flavour, by the kit's names (AND2x4_ASAP7_75t_SL).
proc fast_sizes {master} {
  regexp {^(.*?)x[0-9p]+f?_(.*)_[A-Z]+$} $master -> kind suffix
  lmap cell [get_lib_cells */${kind}x*_${suffix}_SL] { get_name $cell }
}

# Each size of the cell's kind is tried, and the one that leaves the port's worst path best is kept.
proc best_size {inst port} {
  set best [[$inst getMaster] getName]
  set best_slack [get_property $port slack_max]
  foreach size [fast_sizes $best] {
    swap $inst $size
    set slack [get_property $port slack_max]
    if {$slack > $best_slack} {
      lassign [list $size $slack] best best_slack
    }
  }
  swap $inst $best
}

# PORT TO PORT GATES
# An output that an AND or OR gate drives from an input port (rst_n to miss_valid, 63 ps in all) cannot
# afford a buffer at each port with the gate's own two stages between them. The gate gets a buffer of
# its own on the port net, turns into its inverting twin (AND2 to NAND2), and the output buffer into an
# inverter, which restores the polarity: four stages in place of six. The port's other loads keep their
# input buffer. Sizes are chosen for the output's worst path, and the cells, the input buffer and the
# nets are kept under dont_touch, so that no later repair pads the path or loads the port net. A change
# that leaves that path no better is taken back.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set output_driver [driver_of [$bterm getNet]]
  if {$output_driver eq "NULL" || ![is_buffer [$output_driver getInst]]} {
    continue
  }
  set output_buffer [$output_driver getInst]
  set gate_driver [driver_of [[input_of $output_buffer] getNet]]
  if {$gate_driver eq "NULL"} {
    continue
  }
  set gate [$gate_driver getInst]
  set gate_master [[$gate getMaster] getName]
  if {![regexp {^N?(AND|OR)2} $gate_master] || [llength [[$gate_driver getNet] getITerms]] != 2} {
    continue
  }
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    # The way back to the port passes buffers and inverters, which synthesis and timing repair put
    # behind the port's input buffer. An AND or OR gate needs an even number of inverters there. A NOR
    # or NAND gate needs an odd one, since it reads the port inverted (miss_valid as a NOR of the
    # register's QN and an inverted rst_n, on the derivative), and its other input is inverted too.
    set net [$pin getNet]
    set input_buffer ""
    set inverted 0
    for {set depth 0} {$depth < 5 && ![input_port_net $net]} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_buffer $inst]} {
        set input_buffer $inst
      } elseif {[is_inverter $inst]} {
        set inverted [expr {!$inverted}]
      } else {
        break
      }
      set net [[input_of $inst] getNet]
    }
    if {![input_port_net $net] || $net eq [$pin getNet] || $input_buffer eq ""
        || $inverted != [string match N* $gate_master]} {
      continue
    }
    set other ""
    foreach term [$gate getITerms] {
      if {[$term isInputSignal] && $term ne $pin} {
        set other $term
      }
    }
    set buffered [$pin getNet]
    set port_name [[lindex [$net getBTerms] 0] getName]
    # Sizes are judged on the output's worst path. The input may have worse paths to other outputs.
    set port [get_ports [$bterm getName]]
    set before [get_property $port slack_max]
    set output_master [[$output_buffer getMaster] getName]
    set input_master [[$input_buffer getMaster] getName]

    # An output that meets timing keeps its gate, since each rebuilt gate adds a load on the input's
    # port net, ahead of the input's buffer tree (rst_n's reached the fill buffer 31 ps later).
    if {$before >= 0} {
      continue
    }

    # Own buffer on the port net, inverting gate and inverting output driver. NOR(a, !p) turns into
    # NAND(!a, p) and NAND(a, !p) into NOR(!a, p), with an inverter on the other input.
    $pin disconnect
    $pin connect $net
    set feed [insert_buffer -buffer_cell [[$input_buffer getMaster] getName] \
      -load_pins [get_pins [$gate getName]/[[$pin getMTerm] getName]] \
      -buffer_name ${port_name}_feed -net_name ${port_name}_feed]
    set feed [$block findInst [get_name $feed]]
    set other_net [$other getNet]
    set other_inverter ""
    if {$inverted} {
      set other_inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] \
        ${port_name}_invert_[$gate getName]]
      set inverted_net [odb::dbNet_create $block ${port_name}_invert_[$gate getName]_net]
      $other_inverter setLocation {*}[$gate getLocation]
      $other_inverter setPlacementStatus PLACED
      $other disconnect
      [$other_inverter findITerm A] connect $other_net
      [$other_inverter findITerm Y] connect $inverted_net
      $other connect $inverted_net
    }

    # The gate, its buffer and the output's driver move next to the input's buffer, where legalizing
    # spreads them. Global placement puts the gate where its other input pulls it, which was 78 um from
    # the ports on the derivative.
    set locations [lmap inst [list $gate $output_buffer] { $inst getLocation }]
    foreach inst [list $gate $feed $output_buffer] {
      $inst setLocation {*}[$input_buffer getLocation]
    }
    set twin [expr {$inverted ? [string map {NAND NOR NOR NAND} $gate_master] \
      : [regsub {^(AND|OR)} $gate_master {N\1}]}]
    swap $gate [lindex [fast_sizes $twin] 0]
    swap $output_buffer [lindex [fast_sizes [regsub {^BUF} $output_master INV]] 0]
    estimate_parasitics -placement

    set best ""
    foreach gate_size [fast_sizes [[$gate getMaster] getName]] {
      swap $gate $gate_size
      foreach output_size [fast_sizes [[$output_buffer getMaster] getName]] {
        swap $output_buffer $output_size
        set slack [get_property $port slack_max]
        if {$best eq "" || $slack > $best} {
          lassign [list $slack $gate_size $output_size] best best_gate best_output
        }
      }
    }
    swap $gate $best_gate
    swap $output_buffer $best_output
    best_size $feed $port
    best_size $input_buffer $port
    set slack [get_property $port slack_max]

    if {$slack <= $before} {
      set feed_net [$pin getNet]
      $pin disconnect
      $pin connect $buffered
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
      if {$other_inverter ne ""} {
        set inverted_net [$other getNet]
        $other disconnect
        $other connect $other_net
        odb::dbInst_destroy $other_inverter
        odb::dbNet_destroy $inverted_net
      }
      foreach inst [list $gate $output_buffer] location $locations {
        $inst setLocation {*}$location
      }
      swap $gate $gate_master
      swap $output_buffer $output_master
      swap $input_buffer $input_master
      estimate_parasitics -placement
      puts [format "feedthrough: %s from %s to %s left as it was, port slack %.1f ps at best" \
        [$gate getName] $port_name [$bterm getName] $slack]
      continue
    }
    # Cells of the old way that now drive nothing go.
    set old_net $buffered
    while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
      set driver [driver_of $old_net]
      if {$driver eq "NULL"} {
        break
      }
      set next_net [[input_of [$driver getInst]] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    lappend kept_cells [$gate getName] [$output_buffer getName] [$feed getName] [$input_buffer getName]
    lappend kept_nets [[$pin getNet] getName] [[$gate_driver getNet] getName] [[$bterm getNet] getName]
    puts [format "feedthrough: %s from %s to %s by %s, %s and %s, port slack %.1f ps, before %.1f ps" \
      [$gate getName] $port_name [$bterm getName] [[$feed getMaster] getName] [[$gate getMaster] getName] \
      [[$output_buffer getMaster] getName] $slack $before]
  }
}
if {[info exists kept_cells]} {
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets [lsort -unique $kept_nets]]
}
