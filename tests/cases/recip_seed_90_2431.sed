# Bad input for the bench: reciprocal seed table entry 90 with bit 5 flipped (2399 -> 2431)
s/^      7'd90: seed = 12'd2399;$/      7'd90: seed = 12'd2431;/
