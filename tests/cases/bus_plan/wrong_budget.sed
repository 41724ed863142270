# Gives the slot macro read a budget of 100 ps, less than the macros' own clock-to-output
# time, so the bus plan check must fail that stage on every routed database.
/^reorder read   read edge 3 to 4 /s/ 600 / 100 /
