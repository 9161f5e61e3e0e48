# hold on the routed database is repaired to a smaller margin than before routing, where the estimate was coarse
set eco_hold_margin 5
