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
