# Bad input for the bench: reciprocal seed table entry 127 two above its value (2052 -> 2054)
s/^      7'd127: seed = 12'd2052;$/      7'd127: seed = 12'd2054;/
