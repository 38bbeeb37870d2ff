set core_utilization 0.62
set signal_layers    M2-M5
