# wire and via parasitics for estimates, repairs and extraction
# Resistance is the kit's technology LEF: RPERSQ over the routing width
# for wires, RESISTANCE for each via cut. The layers keep these figures in
# the database, so extraction, which reads them there, takes the same vias
# as the sign-off. Wire capacitance per micron is fitted to the kit's
# extraction rules on the routed nets of run 11, nominal corner
# (scripts/wire_capacitance_fit.py). Metal1 carries too little routing to
# fit and takes the LEF's area and edge capacitance; TopMetal2 carries
# only the supplies and takes TopMetal1's figure.
set_layer_rc -layer Metal1 -resistance 8.4375e-04 -capacitance 6.88e-05
set_layer_rc -layer Metal2 -resistance 5.15e-04 -capacitance 1.909e-04
set_layer_rc -layer Metal3 -resistance 5.15e-04 -capacitance 1.974e-04
set_layer_rc -layer Metal4 -resistance 5.15e-04 -capacitance 1.774e-04
set_layer_rc -layer Metal5 -resistance 5.15e-04 -capacitance 1.461e-04
set_layer_rc -layer TopMetal1 -resistance 1.28e-05 -capacitance 1.562e-04
set_layer_rc -layer TopMetal2 -resistance 7.25e-06 -capacitance 1.562e-04

set_layer_rc -via Via1 -resistance 20.0e-03
set_layer_rc -via Via2 -resistance 20.0e-03
set_layer_rc -via Via3 -resistance 20.0e-03
set_layer_rc -via Via4 -resistance 20.0e-03
set_layer_rc -via TopVia1 -resistance 4.0e-03
set_layer_rc -via TopVia2 -resistance 2.2e-03

# Unrouted signal wires take the mean of Metal2 to Metal5 weighted by the
# lengths that run 11's signal nets have on each (1.39, 2.43, 2.25 and
# 1.68 m), since long nets are routed high.
set_wire_rc -signal -resistance 5.15e-04 -capacitance 1.793e-04
set_wire_rc -clock -layers {Metal4 Metal5}
