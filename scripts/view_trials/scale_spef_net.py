"""Trial tool (views-2): copy a SPEF with one net's resistance and capacitance
scaled by a factor.

Usage: python3 scale_spef_net.py IN OUT NET FACTOR, NET as written in the
SPEF (a name-map index such as *15664, or a plain name).
"""
import sys


def main():
    source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    found = False
    inside = False
    section = None
    with open(source) as stream, open(target, 'w') as out:
        for line in stream:
            if line.startswith('*D_NET'):
                parts = line.split()
                inside = parts[1] == net
                section = None
                if inside:
                    found = True
                    line = '%s %s %g\n' % (parts[0], parts[1], float(parts[2]) * factor)
            elif inside:
                text = line.strip()
                if text in ('*CONN', '*CAP', '*RES'):
                    section = text
                elif text.startswith('*END'):
                    inside = False
                elif section in ('*CAP', '*RES') and text:
                    parts = text.split()
                    parts[-1] = '%g' % (float(parts[-1]) * factor)
                    line = ' '.join(parts) + '\n'
            out.write(line)
    if not found:
        sys.exit('scale_spef_net: no net %s in %s' % (net, source))


if __name__ == '__main__':
    main()
