# Each value is the kit's setRC.tcl value times the 90th percentile of the
# extracted-to-estimated ratio per net on both routed levels, rounded up, and
# never below the kit's value. See "Wire parasitics: flow estimates against
# extraction", section Chosen values.

# ROUTING LAYERS
set_layer_rc -layer M1 -resistance 7.05E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.63E-02 -capacitance 2.27E-01
set_layer_rc -layer M3 -resistance 3.64E-02 -capacitance 2.02E-01
set_layer_rc -layer M4 -resistance 2.04E-02 -capacitance 2.49E-01
set_layer_rc -layer M5 -resistance 1.94E-02 -capacitance 2.29E-01
set_layer_rc -layer M6 -resistance 1.20E-02 -capacitance 2.65E-01
set_layer_rc -layer M7 -resistance 1.27E-02 -capacitance 1.58E-01

# M8 and M9 carry supply straps only. The values are the extraction rules'
# resistance that power_drop.tcl sets as well.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1e-10

# PLACEMENT WIRE MODEL
# Placement and the clock tree stage estimate clock nets on the trunk layer's
# wire instead, which put the slice's latest insertion 25 ps (10%) above
# extraction. This clock value, scaled like the signal wire, put it at 420 ps
# against 267 ps extracted.
set_wire_rc -signal -resistance 6.24E-02 -capacitance 3.11E-01
set_wire_rc -clock -resistance 6.81E-02 -capacitance 2.36E-01

# VIAS
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
