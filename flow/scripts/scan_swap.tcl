source [file dirname [info script]]/open.tcl

open_stage 2_2_pdn

# Every flip-flop becomes its scan twin. scan_replace crashes on this kit, so
# the swap is made in the database. The scan flop takes the old instance's
# name, nets and region, its SE joins scan_en and its SI is left open for
# stitching.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set inst_name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
global_connect

# flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan swap: $swapped flops"
if {$plain > 0} {
  error "$plain flip-flops have no scan twin"
}

save_stage 2_3_scan
