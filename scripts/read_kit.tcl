# ======================================================================
# read_kit.tcl
# Kit cell and macro views for timing sessions
# ======================================================================

# Every threshold flavour is read, so that any cell the repairs took has
# its timing view. The first file of each group in name order is the one
# the layout flow reads, where the kit ships two releases. The macros ship
# a typical view only, which serves every corner.
proc read_kit {platform_dir corner macros} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macros {
    read_lef $platform_dir/lef/$master.lef
  }

  set lib_dir $platform_dir/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach master $macros {
    read_liberty $lib_dir/$master.lib
  }
}
