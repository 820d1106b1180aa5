[power]
from_ns = 185060.844
to_ns = 265062.444
