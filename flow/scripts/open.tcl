set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set partitions {rcc_bank rcc_reqtab}
set memories {fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
if {$level eq "rcc_top"} {
  foreach partition $partitions {
    read_lef [file dirname $build]/$partition/views/$partition.lef
  }
}

# corners
# The memories have a typical view only, which both corners read. A view of the level is written with one
# corner loaded, since with both the fast view takes the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  if {$level eq "rcc_top"} {
    foreach partition $partitions {
      read_liberty -corner $corner [file dirname $build]/$partition/views/${partition}_$corner.lib
    }
  }
}

source flow/scripts/report.tcl

proc open_design {stage} {
  global level build
  if {$stage eq "synth"} {
    read_verilog $build/synth.v
    link_design $level
  } else {
    read_db $build/$stage.odb
  }
  read_sdc constraints/$level.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_design {stage} {
  global build
  write_db $build/$stage.odb
}

# the level's own settings
source flow/$level/settings.tcl
