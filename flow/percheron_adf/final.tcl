# The platform leaves M8 and M9 without resistance, and the drop analysis of the final
# report stops on them with PSM-0021. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
