# Register array names

# Map register arrays to flip-flops word by word before synthesis. Otherwise the memory
# passes merge neighbouring words into wide ones, and each flip-flop is then named after the
# wide word (stage[1][0] holds stage[128][0]), which misleads the RTL check.
memory_collect
memory_map
