# Supply connections of new cells

# Connect the supply pins of buffers and repairs added since the grid was
# built. The flow itself connects them only for its final report.
global_connect
