# Bad input for flat_timing.tcl: lane 3's reference is looked for in u_beam4,
# which has no register behind lane 3's ports
dict set ::port_references lane3 {interface_reference u_beam4}
