# the first scan input of the tile netlist is tied low, which cuts its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
