# The resizer's buffers join no supply on their own, and the flow connects
# supplies only at the end: the placed database must pass the grid check.
global_connect
