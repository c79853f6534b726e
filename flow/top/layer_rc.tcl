# M8 and M9 carry the power mesh and the platform gives them no resistance, which stops the drop
# analysis. These are the extraction rules' values (ohm per square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
