# M8 and M9 resistance for the supply drop analysis
# The platform gives these layers none, which stops the analysis; the values are those of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
