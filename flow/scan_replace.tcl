# SCAN ENABLE
set block [ord::get_db_block]

set scan_enable [$block findBTerm $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no port $scan_enable_port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable connect $scan_enable_net
}

# SWAP
# Each flop is rebuilt as its scan twin on the same nets, with SCD left open until the chains are stitched. The swap
# must come before the power grid, which a swap on this kit does not survive.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_map $plain]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $scan_map $plain]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $master "${name}_scan_swap"]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set left_plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} {
    incr left_plain
  }
}
puts "scan swap: $swapped flops replaced, $left_plain plain flops left"
if {$swapped == 0 || $left_plain != 0} {
  error "scan swap incomplete"
}
