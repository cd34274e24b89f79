# Synthesis buffers were sized before cells had places, so they go and repair rebuilds them.
remove_buffers
