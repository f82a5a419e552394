# The placer's repair buffers nets over and into the banks against crosstalk, which no limit of
# the design asks for. At global route that took 12,374 buffers and left the spine overflowed, so
# those cures are turned off. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
