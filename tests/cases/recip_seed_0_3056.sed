# Bad input for the bench: reciprocal seed table entry 0 with bit 10 flipped (4080 -> 3056)
s/^      7'd0: seed = 12'd4080;$/      7'd0: seed = 12'd3056;/
