# Bad input for the bench: reciprocal seed table entry 123 one below its value (2085 -> 2084)
s/^      7'd123: seed = 12'd2085;$/      7'd123: seed = 12'd2084;/
