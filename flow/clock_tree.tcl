# the platform takes 51 ohm/um for clock wires, while the tree runs on M4 to M7 (M5 has 19)
set_wire_rc -clock -layer M5
