set input_db $::env(PNR_DIR)/2_pdn.odb
source flow/load.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
report_worst_slack -max
report_tns

# SCAN STITCH
source flow/scan_stitch.tcl

# GUARDS
require_constrained
require_legal_macros $::env(PNR_DIR)/outline.rpt
require_connected_supplies

write_db $::env(PNR_DIR)/3_gpl.odb
