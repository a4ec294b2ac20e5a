# dsu_tile settings of the 1 GHz grade, read after the 900 MHz line's

# placement
# scan_en arrival for the setup repair (ps), after the mean clock at our
# registers. In release 1.2's finished top, scan_en reached the farthest
# tile's pin 655.6 ps after that tile's clock pin, with the top's budget of
# 444 ps. With the grade's 400 that is 611.6 ps, or about 410 ps after our
# registers' clock, whose insertion is about 200 ps. The repair takes 70 ps
# more than that. The 900 MHz figure of 780 would leave the clock gates'
# test enables 44 ps, against a setup of 64 ps.
set scan_enable_arrival 480

# routing
# The grade's netlist left two gcells of M4 one track over at the north end
# of the operand file, beside engine 0 (91% of what detailed routing can
# fill there, 46% on M4 over the tile). A fifth of each layer is held back
# instead of a quarter.
set route_adjustment 0.20
