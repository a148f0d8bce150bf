# Clock and reset crossings of the top
