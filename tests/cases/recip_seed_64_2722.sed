# Bad input for the bench: reciprocal seed table entry 64 two below its value (2724 -> 2722)
s/^      7'd64: seed = 12'd2724;$/      7'd64: seed = 12'd2722;/
