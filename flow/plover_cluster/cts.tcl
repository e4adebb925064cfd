source $::env(PLOVER_ROOT)/flow/lib/scan_stitch.tcl

# clock nets route on M4 to M6, so their estimate takes M5 in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the srams' clock pins leave the tree builder, which would give them a macro tree of their own; they are
# hung on the register tree once it is built
set block [ord::get_db_block]
set ::unclocked_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    [$inst findITerm clk] disconnect
    lappend ::unclocked_srams [$inst getName]
  }
}

# only the root nets get a tree; the gated nets below the clock gates stay as the gates drive them
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -clk_nets $root_nets]
