# Lane supplies after placement

# Connect the supply pins of the buffers that placement added, which the
# flow would otherwise leave open until its final report.
global_connect
