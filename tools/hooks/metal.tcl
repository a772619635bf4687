# laypnr's detailed router cures antenna violations itself; on the metal
# stage it may use metal bridges alone, since a diode or repeater cell would
# change the base layers.
lappend route_options -bridge_antennas
# laypnr's own check of the wiring for opens, dead ends, rings and joints
# by metal alone; it returns the fault count.
set wiring_check check_wiring
