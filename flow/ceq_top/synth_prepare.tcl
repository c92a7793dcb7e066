# the hardened partition is linked by its Liberty cell, which has no parameters, so the elaborated default is dropped
setparam -unset LANES t:ceq_part

# Each partition has its own copy of the port registers next to its pins. The copies share their inputs, so they
# are mapped to flops here and kept, or synthesis would merge them into one set that drives all four partitions.
memory -nomap ceq_top
memory_map ceq_top
setattr -set keep 1 ceq_top/t:$*dff*
