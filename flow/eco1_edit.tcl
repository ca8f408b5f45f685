# trch_mux ECO 1 wiring of the spare cells

source flow/backend_common.tcl
set eco $::env(ECO_DIR)

read_db $::env(ECO_BASE)
read_libraries
set block [ord::get_db_block]

# Connect the patch, each pin taken off its tie or old net
set changed [dict create]
set touched [dict create]
set channel [open $eco/eco_cells.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 4} continue
  lassign $line kind inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL"} { error "eco: no pin $pin_name on $inst_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch false
    dict set changed [$old getName] 1
  }
  if {![dict exists $touched $inst_name]} { dict set touched $inst_name [$inst isDoNotTouch] }
  $inst setDoNotTouch false
  $net setDoNotTouch false
  $term disconnect
  $term connect $net
  dict set changed $net_name 1
}
close $channel
puts "eco: [dict size $touched] cells rewired, [dict size $changed] nets changed"

# Take the wiring off every changed net
set written [open $eco/changed_nets.txt w]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $written $name
}
close $written

# Give the cells back their dont_touch
dict for {name keep} $touched {
  [$block findInst $name] setDoNotTouch $keep
}

write_db $eco/1_edit.odb
write_def $eco/1_edit.def
