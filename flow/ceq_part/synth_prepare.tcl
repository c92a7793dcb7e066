# register arrays are mapped to flops here, one word per element. Left as memories, they are widened and
# trimmed by synthesis, and their flops then carry the names of other elements and bits.
yosys proc
memory_collect
memory_map
