# Scan flop swap

# Replace every plain flop that has a scan twin by that twin, under the same name.
# The kit's scan flops have no asynchronous reset, so the set/reset flops of the
# reset synchronizers stay as they are. The plain synchronizers stay too, so that
# no chain can start or end on a synchronizer stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # Create the twin and move the connections over
  set twin_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $twin_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
