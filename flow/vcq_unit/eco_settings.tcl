# hold on the routed top is repaired to the constraints' uncertainty alone, as before routing
set eco_hold_margin 0
