# The iterators of nextpnr's Python API have no __iter__, so a for loop cannot take them directly.
def each(container):
    iterator = iter(container)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return
