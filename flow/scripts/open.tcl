set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set project [file normalize [file dirname [info script]]/../..]
set lane_build [file dirname $build]/bvh_lane
set lane_view $lane_build/bvh_lane
source $project/flow/$level/settings.tcl

set_thread_count $::env(THREADS)

proc read_physical {} {
  global platform level lane_view
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  if {$level eq "flaxen_bvh"} {
    read_lef $platform/lef/fakeram7_64x28.lef
    read_lef $lane_view.lef
  }
}

# corners, or one of them for a timing view
proc read_timing {{corners {slow fast}}} {
  global platform level lane_view
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach flavor {LVT RVT SLVT} {
      foreach group {AO_ OA_ SIMPLE_} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group${flavor}_${tag}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    if {$level eq "flaxen_bvh"} {
      read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
      read_liberty -corner $corner ${lane_view}_$corner.lib
    }
  }
}

proc open_stage {stage} {
  global build platform
  read_db $build/$stage.odb
  read_timing
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
}

proc save_stage {stage} {
  global build
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $build/$stage.odb
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# instances of a master, by name pattern
proc find_instances {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# the port whose clock reaches a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getId]
  if {![info exists clock_ports($key)]} {
    set clock_ports($key) [net_clock_port $net]
  }
  return $clock_ports($key)
}

proc net_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [input_terms $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# first stage of a bvh_sync wrapper
proc is_sync_first_stage {inst} {
  return [regexp {(^|\.)stage1([$_.]|$)} [$inst getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc sort_by_name {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc input_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}
