window (-18.7, 53.2) to (58.2, 156.3) um: 16542 nets held as special wiring, 33 nets to route
