# Shiraz-WDB functional mode

# Scan off
# scan_en is held low in this mode only. The flow reads the functional constraints without it, because OpenSTA
# passes no clock edge through an ASAP7 clock gate whose enable is held, and the lanes would go untimed there.
set_case_analysis 0 [get_ports scan_en]

# Functional constraints
source [file join [file dirname [info script]] shiraz_wdb.sdc]
