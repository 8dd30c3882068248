# Harmless edit for tests/bench_fault.sh: a comment of the reciprocal changes,
# so the bench passes and the script must fail
s|^  // seed table, round(4096 / interval midpoint)$|  // seed table|
