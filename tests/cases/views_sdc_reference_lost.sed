# Every port budget counted from the ideal clock edge
s/ -reference_pin \[get_pins {[^}]*}\]//
