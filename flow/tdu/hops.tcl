# Repeaters between partitions

# Buffers on the top's wires from one partition's output to another's input, found by walking
# from each partition output through buffers to the nets that reach a partition input
proc partition_hop_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdu_rx"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set chain {}
      set net [$iterm getNet]
      while {1} {
        set next ""
        set reaches 0
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set master [[$load getInst] getMaster]
          if {[$master getName] eq "tdu_rx"} {
            set reaches 1
          } elseif {[string match sg13g2_buf_* [$master getName]] && $next eq ""} {
            set next [$load getInst]
          }
        }
        if {$reaches} {
          lappend found {*}$chain
        }
        if {$next eq "" || [lsearch -exact $chain $next] >= 0} break
        lappend chain $next
        set net [[$next findITerm X] getNet]
        if {$net eq "NULL"} break
      }
    }
  }
  return [lsort -unique $found]
}

# Drive every hop between partitions with sg13g2_buf_4 at least, because the receiver's hold
# cells sit behind the hop and count against the sender's 2.5 ns output budget. A buf_1 across
# the horizontal arm left the ring hop from u_rx0 to u_rx2 0.32 ns over it (run make_signoff_2).
proc strengthen_partition_hops {} {
  set weak {sg13g2_buf_1 sg13g2_buf_2}
  set strong [[ord::get_db] findMaster sg13g2_buf_4]
  set resized 0
  set buffers [partition_hop_buffers]
  foreach inst $buffers {
    if {[lsearch -exact $weak [[$inst getMaster] getName]] < 0} continue
    $inst swapMaster $strong
    incr resized
  }
  puts "partition hops: [llength $buffers] repeaters, $resized resized to sg13g2_buf_4"
}
