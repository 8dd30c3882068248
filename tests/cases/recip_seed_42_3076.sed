# Bad input for the bench: reciprocal seed table entry 42 one above its value (3075 -> 3076)
s/^      7'd42: seed = 12'd3075;$/      7'd42: seed = 12'd3076;/
