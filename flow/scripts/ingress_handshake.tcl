# Ingress handshake placement

# Move each ingress's entry-gate enable logic among the gated registers
# The gates of the ingress entries take their enable from tvalid, the ready
# register and the write pointer, and sit among the entry registers at the
# west edge. Global placement, which runs without timing at the top, put the
# ready register and the write pointer in the strip with the allocation
# logic, 170 um east, and the enable ran from the port out to them and back:
# 541 ps after the port and 290 ps short at the tree (run 16's first tree).
# A region for them made global placement diverge (GPL-0307), so they are
# moved here, before legalization: the registers and gates that feed the
# entry gates' enables go to the middle of the gates' registers.
set block [ord::get_db_block]

proc is_register { inst } {
  return [[$inst getMaster] isSequential]
}

foreach ingress {u_tx_ingress u_rx_ingress} {
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match "${ingress}/g_entry*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  if { [llength $gates] == 0 } {
    error "ingress handshake: no entry gates in $ingress"
  }

  # Find the middle of the gated registers
  # The gates are cloned among their registers before the tree is built.
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach gate $gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$load isInputSignal] } {
        lassign [[$load getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr registers
      }
    }
  }
  if { $registers == 0 } {
    error "ingress handshake: the entry gates of $ingress drive nothing"
  }
  set x [expr { $sum_x / $registers }]
  set y [expr { $sum_y / $registers }]

  # Walk back from each enable through logic to registers and ports
  set moved [dict create]
  set front {}
  foreach gate $gates {
    lappend front [$gate findITerm ENA]
  }
  for { set depth 0 } { $depth < 4 && [llength $front] } { incr depth } {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if { [dict exists $moved $name] || ![string match "${ingress}/*" $name] \
          || [string match "${ingress}/g_entry*" $name] } {
          continue
        }
        dict set moved $name $inst
        if { ![is_register $inst] } {
          foreach input [$inst getITerms] {
            if { [$input isInputSignal] } {
              lappend next $input
            }
          }
        }
      }
    }
    set front $next
  }
  dict for {name inst} $moved {
    $inst setLocation $x $y
  }
  puts [format "ingress handshake: %s, %d cells moved to the middle of %d gated registers at (%.1f, %.1f) um" \
    $ingress [dict size $moved] $registers [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
