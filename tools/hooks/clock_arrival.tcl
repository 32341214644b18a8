# each corner's clock arrival at the registers of a clock, as a dictionary of corner, pin and time
# (ps), and the mean of such a set of pins
proc clock_sink_arrivals {clock} { ::clock_arrival::sinks $clock }
proc mean_sink_arrival {pins} { ::clock_arrival::mean $pins }
