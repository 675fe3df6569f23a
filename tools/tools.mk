# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
PLACE_AND_ROUTE = laypnr -exit

# PICTURES
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
