# router settings of the top, read by each of its stages
# The router's cures of crosstalk buffer reset nets and nets over blocks that switching neighbours
# could disturb, and no sign-off limit asks for them. On the routed top each round of them strung
# the reset nets through chains of up to a hundred buffers.
set_signoff_parts -noise_cures 0
