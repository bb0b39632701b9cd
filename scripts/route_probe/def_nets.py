"""The lines of the NETS section of a DEF file, for the route probes."""


def nets_lines(path):
    """Yields each line between NETS and END NETS."""
    in_nets = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('NETS'):
                in_nets = True
            elif line.startswith('END NETS'):
                return
            elif in_nets:
                yield line
