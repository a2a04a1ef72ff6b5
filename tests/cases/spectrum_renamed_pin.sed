# Deliberate bad input for the ECO's LEF check: an abstract with one pin renamed
s/PIN reg_addr\[4\]/PIN reg_addr[9]/
