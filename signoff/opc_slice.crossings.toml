# Clock and reset crossings of the slice
