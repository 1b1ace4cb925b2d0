#!/usr/bin/env python3
# ---------------------------------------------------------------
# eqcheck.py  Netlist copy, job file and result of eqcheck
# ---------------------------------------------------------------

import argparse
import json
import os
import re
import sys


# Netlist copy
# An output that leaves the comparison becomes a plain wire of the same width, so that the cells
# that drive it stay connected and the netlist still reads.
def netlist(args):
    with open(args.input) as source:
        text = source.read()
    head = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S)
    if head is None:
        sys.exit('no module header in ' + args.input)
    names = [name.strip() for name in head.group(2).split(',')]
    missing = [port for port in args.drop if port not in names]
    if missing:
        sys.exit('no such port: ' + ' '.join(missing))
    kept = [name for name in names if name not in args.drop]
    text = text[:head.start(2)] + ',\n    '.join(kept) + text[head.end(2):]

    for port in args.drop:
        declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
        text, count = declaration.subn(r'\1wire\2' + port + ';', text, count=1)
        if count != 1:
            sys.exit('no output declaration of ' + port)

    with open(args.output, 'w') as target:
        target.write(text)
    print('netlist %s, %s taken off' % (args.output, ' '.join(args.drop)))


# Job file
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so every input
# is named from the real working folder and must lie one folder below it.
def job(args):
    work = os.path.realpath(args.work)

    def local(path):
        name = os.path.relpath(os.path.realpath(path), work)
        if os.path.dirname(name) in ('', '.') or name.startswith('..'):
            sys.exit('%s must lie in a folder below %s' % (path, work))
        return name

    def listed(items):
        return '[' + ', '.join("'%s'" % item for item in items) + ']'

    constants = ', '.join('%s: %s' % tuple(item.split('=')) for item in args.constant)
    values = {
        'reference':    local(args.reference),
        'netlist':      local(args.netlist),
        'top':          args.top,
        'libraries':    listed(os.path.realpath(library) for library in args.lib),
        'clocks':       listed(args.clock),
        'constants':    '{' + constants + '}',
        'control_rule': args.control_rule,
        'hints':        listed(local(hint) for hint in args.hints),
        'threads':      args.threads,
        'wall':         args.wall,
    }
    with open(args.template) as source:
        lines = [line for line in source if not line.startswith('#')]
    text = ''.join(lines).format(**values)
    if not args.hints:
        text = text.replace('hints: []\n', '')
    with open(os.path.join(work, 'job.yaml'), 'w') as target:
        target.write(text.lstrip('\n'))
    print('job %s/job.yaml' % work)


# Result
def result(args):
    try:
        with open(args.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit('no report: %s' % error)
    comparison = report.get('comparison') or {}
    resources = report.get('resources') or {}
    print('verdict   %s (exit %s)' % (report.get('verdict'), report.get('exit_code')))
    print('points    %s compared of %s' % (comparison.get('compare_points_compared'),
                                          comparison.get('compare_points_comparable')))
    print('wall      %.1f s' % float(resources.get('wall_s') or 0))
    for item in report.get('assumes') or []:
        print('assumes   %s' % item)
    for difference in (comparison.get('differences') or [])[:args.differences]:
        print('differs   %s' % json.dumps(difference)[:300])
    if report.get('why'):
        print('why       %s' % report['why'])


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)

copy = commands.add_parser('netlist')
copy.add_argument('input')
copy.add_argument('output')
copy.add_argument('--drop', nargs='+', required=True)
copy.set_defaults(run=netlist)

write = commands.add_parser('job')
write.add_argument('--template', required=True)
write.add_argument('--work', required=True)
write.add_argument('--top', required=True)
write.add_argument('--reference', required=True)
write.add_argument('--netlist', required=True)
write.add_argument('--lib', nargs='+', required=True)
write.add_argument('--clock', nargs='+', required=True)
write.add_argument('--constant', nargs='*', default=[])
write.add_argument('--control-rule', choices=['on', 'off'], default='on')
write.add_argument('--hints', nargs='*', default=[])
write.add_argument('--threads', type=int, default=4)
write.add_argument('--wall', type=int, default=1200)
write.set_defaults(run=job)

show = commands.add_parser('result')
show.add_argument('report')
show.add_argument('--differences', type=int, default=4)
show.set_defaults(run=result)

arguments = parser.parse_args()
arguments.run(arguments)
