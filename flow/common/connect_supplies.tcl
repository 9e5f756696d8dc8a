# Supply connections of added cells

# connect the supplies of port, repair and tree buffers
global_connect
