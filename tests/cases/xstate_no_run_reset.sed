# Bad input for scripts/xstate: the run bit of the register block loses its reset
/^      run <= 1'b0;$/d
