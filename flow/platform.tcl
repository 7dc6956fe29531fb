# ASAP7 views

suppress_message STA 1212
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Vt flavours that placement and repair may use
set flavours {R L}
if {[info exists ::env(FLOW_VT)]} {
  set flavours $::env(FLOW_VT)
}

# List one corner's Liberty files (SS, TT or FF)
proc corner_libs {corner} {
  global lib_dir flavours
  set libs {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Read the cell and macro timing views
proc read_libs {corner macros} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach {name lef lib} $macros {
    read_liberty $lib
  }
}

# Read the cell and macro abstracts and timing views
proc read_views {corner macros} {
  global platform_dir tech_lef flavours
  read_lef $tech_lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach {name lef lib} $macros {
    read_lef $lef
  }
  read_libs $corner $macros
}

# List the macros' LEF and Liberty for a corner, as name, LEF, Liberty
proc macro_views {corner} {
  global platform_dir lib_dir
  set views {}
  foreach name $::env(MACROS) {
    if {$name eq "frx_lane"} {
      lappend views $name $::env(LANE_VIEWS)/frx_lane.lef $::env(LANE_VIEWS)/frx_lane_$corner.lib
    } else {
      lappend views $name $platform_dir/lef/$name.lef $lib_dir/$name.lib
    }
  }
  return $views
}

# Read the cell and macro timing views of several corners, for repair at each
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach {name lef lib} [macro_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
