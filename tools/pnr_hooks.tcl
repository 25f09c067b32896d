# router settings of the top, read by each of its stages
# The router's cures of crosstalk buffer reset nets and nets over blocks that switching neighbours
# could disturb, and no sign-off limit asks for them. On the routed top each round of them strung
# the reset nets through chains of up to a hundred buffers.
set_signoff_parts -noise_cures 0

# Estimates otherwise price long clock wires at about twice the delay that extraction finds, and
# a tree whose top levels stood 1.5 mm from its root then read 0.4 ns late on some branches and
# right on others. With the kit's extraction rules they foretell extraction.
set_extraction_rules_file $extraction_rules
