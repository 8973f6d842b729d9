# Every step and report aims at sign-off's timing (extracted wires, coupling, its share on
# late data). Ports keep their buffers, which sign-off's electrical check asks for.
set_signoff_aim
set_signoff_parts -bare_ports 0
