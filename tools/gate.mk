# warnings of the router's timer for a constraint that matches nothing: an object not found,
# a command left with an empty list, a path that cannot start at its pin, an exception whose
# objects are gone, and a clock group or delay left without its clock
UNMATCHED_CONSTRAINT = \[WARNING STA-(0349|0351|0361|0363|0366|0471|0472|0473|1554|3294|3397|3399)\]
