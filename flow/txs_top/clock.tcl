# the clock runs as a trunk along the spine, east-west, with a tap at each bank column, so its wires are
# estimated with M6's RC rather than the platform's clock figure, which is nearly three times as resistive
set_wire_rc -clock -layer M6
