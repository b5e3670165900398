# The idle stretch between the bench's power marks, after ENABLE and with every ADC streaming
[power]
workload = "+test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
