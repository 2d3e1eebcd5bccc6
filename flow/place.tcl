# The pin-edge keep-outs have steered global placement. The detailed placer takes a partial
# blockage for a hard one and flags the fixed end caps inside it, so they go before repair.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# test_mode and scan_en are constant under case analysis, which keeps port buffering and
# repair off their nets; free them here so that repair buffers the clock-gate test enables
unset_case_analysis [get_ports {scan_en test_mode}]

# Nets of about a hundred loads, each driven by one buffer from this repair, reached 0.36 ns of
# slew once extracted, twice their estimate (run 017), so repair splits nets above 32 loads
set_max_fanout 32 [current_design]
