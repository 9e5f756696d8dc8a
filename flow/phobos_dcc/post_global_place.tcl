# Top hook after global placement

# connect the supplies of the port buffers
global_connect
