# expect: wrong
0,/\.SE(net[0-9]*)/s//.SE(1'b0)/
