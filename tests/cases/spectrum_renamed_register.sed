# Deliberate bad input for the ECO's register-name check: the patched netlist
# with one release 1.1 register renamed, as a packed stage field would do
s/\\u_precoder\.rounded_valid\$_SDFF_PN0_ /\\u_precoder.rounded_valid_stage\$_SDFF_PN0_ /
