MIN_READ_CYCLES = 6
LANES = 4


def read_cost(threads):
    return max(-(-threads // LANES), MIN_READ_CYCLES)


def window_cost(list_sizes):
    return sum(read_cost(threads) for threads in list_sizes)
