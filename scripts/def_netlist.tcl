# ======================================================================
# def_netlist.tcl
# Verilog netlist written from a placed or routed DEF
# ======================================================================

set platform_dir $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Macros and hardened blocks
foreach abstract $::env(NETLIST_LEFS) {
  read_lef $abstract
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
