"""The NETS section of a DEF file, for the route probes."""

import re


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


def net_statements(path):
    """Yields each net's name and its whole statement as one line."""
    name, lines = None, []
    for line in nets_lines(path):
        text = line.strip()
        if text.startswith('- '):
            name, lines = text.split()[1], [text]
        else:
            lines.append(text)
        if text.endswith(';') and name:
            yield name, ' '.join(lines)
            name = None


def route_text(statement):
    """The routing of a net statement, from its + ROUTED to its end."""
    route = statement.split('+ ROUTED', 1)[1] if '+ ROUTED' in statement else ''
    return re.split(r'\+ USE|\+ NONDEFAULTRULE|;', route)[0]
