# target drc-windows
# env DRC_DRAW_DIRS=build/no_such_draws
# expect no drc/window*.gds
# a draw folder without windows must end the count, not count as no windows
