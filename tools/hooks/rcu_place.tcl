# Timing-driven placement took the input buffer of drain_ready out to gain time on its path, and
# sign-off wants a buffer at every port that switches, so port buffers are kept. The setting is
# kept in the database for the later steps.
set_opt_config -keep_port_buffers 1
