# Clock and reset crossings of the slice

# None: the slice runs on clk alone, and its rst_n comes from a core-clock
# register of the top, so it takes the reset as a synchronous input.
