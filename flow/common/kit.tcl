# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 views, corners and wire values
# ----------------------------------------------------------------------------

set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

set vt_flavors   {R L SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set tap_master   TAPCELL_ASAP7_75t_R
set site_name    asap7sc7p5t
set site_width   0.054
set row_height   0.270

# The first corner is the one that placement and repair time against.
set corner_names  {slow fast}
set corner_suffix {slow SS fast FF}

# Cells kept out of every stage, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc kit_lefs {} {
  set lefs [list $::lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $::vt_flavors {
    lappend lefs $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::sram_masters {
    lappend lefs $::lef_dir/$master.lef
  }
  return $lefs
}

proc kit_libs {corner} {
  set suffix [dict get $::corner_suffix $corner]
  set libs {}
  foreach vt $::vt_flavors {
    set flavor ${vt}VT
    lappend libs \
      $::lib_dir/asap7sc7p5t_AO_${flavor}_${suffix}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${suffix}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavor}_${suffix}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${suffix}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${suffix}_nldm_220123.lib
  }
  # The SRAMs have a typical view only, which the SDC derates.
  foreach master $::sram_masters {
    lappend libs $::lib_dir/$master.lib
  }
  return $libs
}

proc in_every_flavor {cells} {
  set masters {}
  foreach vt $::vt_flavors {
    foreach cell $cells {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  return $masters
}

proc read_kit_views {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach lef $::extra_lefs {
    read_lef $lef
  }
}

proc read_kit_timing {} {
  if {[llength $::timing_corners] > 1} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
      foreach lib [concat [kit_libs $corner] [dict get $::extra_libs $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    set corner [lindex $::timing_corners 0]
    foreach lib [concat [kit_libs $corner] [dict get $::extra_libs $corner]] {
      read_liberty $lib
    }
  }
  set_dont_use $::dont_use_cells
}

proc set_kit_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The kit's clock estimate is 51 ohm/um, while the tree is built on M5 and above.
  set_wire_rc -clock -layer M5
}

proc make_kit_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
}

# Stages add to these views for blocks of their own.
set extra_lefs     {}
set extra_libs     {slow {} fast {}}
set timing_corners {slow}
