# Detailed placement hook

# connect the supplies of the repair buffers
global_connect
