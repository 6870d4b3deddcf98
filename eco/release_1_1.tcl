# Release 1.1 edit

# Registers whose next state the patch changes, as expressions on their names
# The write response now also refuses unmapped and read-only offsets, and the read response gains its error bit.
set eco_registers {{^u_axi\.s_axi_bresp\[1\]} {^u_axi\.read_error}}
set eco_root_pins {D}

# Output ports that the patch drives from new logic
set eco_ports {{s_axi_rresp[1]}}
