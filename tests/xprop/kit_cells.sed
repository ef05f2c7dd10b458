# Icarus 12 leaves the delayed copies of timing-check signals undriven, so the
# cell functions read their pins directly and the timing blocks are dropped.
/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d
/^[[:space:]]*wire delayed_/d
s/delayed_\([A-Z0-9_]*\)/\1/g

# Flip-flops and latches switch 10 ps after their clock, so that data never
# races a clock edge through a tree of zero-delay buffers.
s/^\([[:space:]]*\)\(ihp_dff_[a-z0-9_]*\|ihp_latch[a-z0-9_]*\) (/\1\2 #0.01 (/
