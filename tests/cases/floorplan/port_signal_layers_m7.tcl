# expect signal_layers
set signal_layers M2-M7
