# the hardened partition is linked by its Liberty cell, which has no parameters, so the elaborated default is dropped
setparam -unset LANES t:ceq_part

# Each partition has its own copy of the port registers next to its pins. The copies share their inputs, so they
# are mapped to flops here and kept, or synthesis would merge them into one set that drives all four partitions.
# memory_collect keeps one word a partition, where the memory pass would widen the copies into one word and lose
# their partition index from the flops' names.
memory_collect ceq_top
memory_map ceq_top

# Registers that equal others are kept too (the distributor's held and forwarded settings, the DMRS generator's
# operands), so that every RTL register keeps its own flop and name.
setattr -set keep 1 t:$*dff*
