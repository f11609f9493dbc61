# Wrong flow settings: signals up to M9, 60% starting utilization and six clk_core chains.
set signal_layers {M2 M9}
set utilization 0.60
set scan_core_chains 6
