# Register arrays are mapped to flops here, one word per element, as the RTL declares them. Left as memories,
# synthesis joins the words that are written together into one wide word and drops constant bit lanes, so the
# flops of one element are named after another element or another bit.
yosys proc
memory_collect
memory_map
