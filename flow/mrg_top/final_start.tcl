# Top final report, before it starts

# Give M8 and M9 the resistance of the extraction rules. The platform gives
# them none, and the drop analysis of the mesh stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
