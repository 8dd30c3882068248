# Bad input for the bench: reciprocal seed table entry 35 one below its value (3207 -> 3206)
s/^      7'd35: seed = 12'd3207;$/      7'd35: seed = 12'd3206;/
