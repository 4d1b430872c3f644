# the NETS section's header cannot be read
s/^NETS [0-9]+ ;/NETS many ;/
