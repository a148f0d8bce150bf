#!/usr/bin/env python3
"""Own check: the layout scripts and constraints use OpenROAD's commands only.

Every Tcl and SDC file of the project outside tools/ is read, and each word in
command position (start of a statement, after '[', ';' or an opening brace)
that names a command is compared with what OpenROAD's own `help` lists:

* a command that OpenROAD's help lists passes when every option written after
  it (a word '-name' up to the end of the statement, nested brackets skipped)
  is one of the options that the help gives for it;
* a word that is a Tcl built-in, a procedure defined in the project's files or
  in a file that they source by absolute path (the sign-off command's SDC procedures), or a
  command of OpenROAD's own namespaces passes;
* any other command word that the running OpenROAD build knows of fails, as
  does any option that its help does not give.

Options passed through a variable ({*}$args) cannot be read and are counted
and printed. The help text is taken from the OpenROAD found on PATH; a missing
OpenROAD, an empty help or an unreadable file fails the check.

Usage: openroad_commands.py [--root DIR] [--exclude DIR ...] [--help-file F]
Exit 0 when no file holds a command or option that OpenROAD's help does not
list, 1 otherwise, 2 when the check cannot run.
"""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

WALK_TCL = r'''
proc opc_walk {ns} {
  foreach c [info commands ${ns}::*] { puts "CMD [string trimleft $c :]" }
  foreach n [namespace children $ns] { opc_walk $n }
}
help
opc_walk ""
exit
'''


def run_openroad():
    exe = shutil.which('openroad')
    if not exe:
        sys.exit('openroad commands: CANNOT RUN openroad is not on PATH')
    with tempfile.TemporaryDirectory() as tmp:
        script = os.path.join(tmp, 'h.tcl')
        with open(script, 'w') as f:
            f.write(WALK_TCL)
        r = subprocess.run([exe, '-no_init', '-no_splash', '-exit', script],
                           capture_output=True, text=True, timeout=300,
                           cwd=tmp)
    out = r.stdout
    if r.returncode != 0 or 'CMD ' not in out:
        sys.exit('openroad commands: CANNOT RUN openroad exited %d without '
                 'a command list' % r.returncode)
    help_lines = [l for l in out.splitlines() if not l.startswith('CMD ')]
    known = {l[4:] for l in out.splitlines() if l.startswith('CMD ')}
    return '\n'.join(help_lines), known


def parse_help(txt):
    cmds = {}
    cur = None
    for line in txt.splitlines():
        if not line.strip():
            cur = None
            continue
        if not line[0].isspace():
            m = re.match(r'^([A-Za-z_][\w:]*)(\s.*)?$', line)
            if not m or m.group(1)[0].isupper():
                cur = None
                continue
            cur = m.group(1)
            cmds.setdefault(cur, set())
            rest = m.group(2) or ''
        else:
            rest = line
        if cur is None:
            continue
        for o in re.findall(r'(?<![\w-])-([A-Za-z_]\w*)', rest):
            cmds[cur].add(o)
    return cmds


TCL_BUILTINS = set('''after append apply array binary break case catch cd chan
clock close concat continue coroutine dict encoding eof error eval exec exit
expr fblocked fconfigure fcopy file fileevent flush for foreach format gets glob
global history if incr info interp join lappend lassign lindex linsert list
llength lmap load lrange lrepeat lreplace lreverse lsearch lset lsort namespace
open package pid proc puts pwd read regexp regsub rename return scan seek set
socket source split string subst switch tailcall tell throw time trace try
unload unset update uplevel upvar variable vwait while yield yieldto zlib
lpop ledit lseq'''.split())


def logical_lines(text):
    """Join backslash-newline continuations, keeping the first line's
    number, and drop comment lines."""
    out = []
    buf = ''
    start = None
    for n, line in enumerate(text.split('\n'), 1):
        if start is None:
            start = n
        if line.endswith('\\') and not line.endswith('\\\\'):
            buf += line[:-1] + ' '
            continue
        buf += line
        if not buf.lstrip().startswith('#'):
            out.append((start, buf))
        buf = ''
        start = None
    if buf and not buf.lstrip().startswith('#'):
        out.append((start, buf))
    return out


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|\[|\]|\{|\}|;|[^\s\[\]{};"]+')


def statements(line):
    """Yield (command, [options], variable_args) found in one line."""
    toks = TOKEN.findall(line)
    found = []
    # stack of open statements: each is [cmd, opts, varargs, depth]
    stack = []
    cmd_pos = True
    cur = None
    for t in toks:
        if t in ('[', '{'):
            if t == '[':
                stack.append(cur)
                cur = None
            else:
                stack.append(('{', cur))
                cur = None
            cmd_pos = True
            continue
        if t in (']', '}'):
            if cur is not None:
                found.append(cur)
            prev = stack.pop() if stack else None
            if isinstance(prev, tuple) and prev and prev[0] == '{':
                prev = prev[1]
            cur = prev
            cmd_pos = False
            continue
        if t == ';':
            if cur is not None:
                found.append(cur)
            cur = None
            cmd_pos = True
            continue
        if cmd_pos:
            cmd_pos = False
            if re.match(r'^[A-Za-z_][\w:]*$', t):
                cur = [t, [], 0, bool(stack) and isinstance(stack[-1], tuple)]
            else:
                cur = None
            continue
        if cur is None:
            continue
        if re.match(r'^-[A-Za-z_]\w*$', t):
            cur[1].append(t[1:])
        elif t.startswith('{*}'):
            cur[2] += 1
    if cur is not None:
        found.append(cur)
    while stack:
        prev = stack.pop()
        if isinstance(prev, tuple) and prev and prev[0] == '{':
            prev = prev[1]
        if prev is not None:
            found.append(prev)
    return found


def project_files(root, excludes):
    """Tcl and SDC files under ROOT, leaving out hidden folders and the
    folders EXCLUDES names (paths relative to ROOT)."""
    for dirpath, dirnames, filenames in os.walk(root):
        rel = os.path.relpath(dirpath, root)
        keep = []
        for d in sorted(dirnames):
            sub = os.path.normpath(os.path.join(rel, d))
            if d.startswith('.') or sub in excludes:
                continue
            keep.append(d)
        dirnames[:] = keep
        for fn in sorted(filenames):
            if fn.endswith(('.tcl', '.sdc')):
                yield os.path.join(dirpath, fn)


def defined_procs(paths):
    procs = set()
    for p in paths:
        with open(p) as f:
            for m in re.finditer(r'^\s*proc\s+([\w:]+)', f.read(), re.M):
                procs.add(m.group(1).split('::')[-1])
                procs.add(m.group(1).lstrip(':'))
    return procs


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--root', default='.')
    ap.add_argument('--exclude', action='append', default=[],
                    help='folder to leave out, relative to the root; '
                         'tools and build always are')
    ap.add_argument('--help-file',
                    help='read this help text and command list in place of '
                         'running openroad (as written by --dump)')
    ap.add_argument('--dump', help='write the help text and list and stop')
    args = ap.parse_args()

    if args.help_file:
        with open(args.help_file) as f:
            raw = f.read()
        help_txt = '\n'.join(l for l in raw.splitlines()
                             if not l.startswith('CMD '))
        known = {l[4:] for l in raw.splitlines() if l.startswith('CMD ')}
    else:
        help_txt, known = run_openroad()
    if args.dump:
        with open(args.dump, 'w') as f:
            f.write(help_txt + '\n')
            f.write(''.join('CMD %s\n' % c for c in sorted(known)))
        return 0
    helped = parse_help(help_txt)
    if len(helped) < 100:
        print('openroad commands: CANNOT RUN help listed only %d commands'
              % len(helped))
        return 2

    excludes = {os.path.normpath(e) for e in args.exclude + ['tools', 'build']}
    files = list(project_files(args.root, excludes))
    if not files:
        print('openroad commands: CANNOT RUN no Tcl or SDC file under %s'
              % args.root)
        return 2
    sourced = set()
    for p in files:
        with open(p) as f:
            for m in re.finditer(r'^\s*source\s+(/\S+\.tcl)\s*$', f.read(),
                                 re.M):
                sourced.add(m.group(1))
    for s in sorted(sourced):
        if not os.path.exists(s):
            print('openroad commands: CANNOT RUN sourced file %s is missing' % s)
            return 2
    # Procedures of the project's own, those of its tools folder (the steps
    # that hold the router's own commands) among them, and of sourced files
    tool_tcl = sorted(glob.glob(os.path.join(args.root, 'tools', '*.tcl')))
    procs = defined_procs(files + tool_tcl + sorted(sourced))

    faults = []
    counted = 0
    vararg = 0
    for p in files:
        rel = os.path.relpath(p, args.root)
        with open(p) as f:
            text = f.read()
        for n, line in logical_lines(text):
            for cmd, opts, var, braced in statements(line):
                base = cmd.lstrip(':')
                if base in helped:
                    counted += 1
                    vararg += var
                    for o in opts:
                        if o not in helped[base]:
                            faults.append('%s:%d: %s -%s: option not in '
                                          "OpenROAD's help" % (rel, n, base, o))
                    continue
                if base in TCL_BUILTINS or base in procs \
                        or base.split('::')[-1] in procs:
                    continue
                if '::' in base and base in known:
                    continue
                if base in known:
                    faults.append('%s:%d: %s: command not in OpenROAD\'s '
                                  'help' % (rel, n, base))
                    continue
                # An unknown word in command position: a command that
                # OpenROAD does not have at all.
                if not braced and '_' in base and \
                        re.match(r'^[a-z][a-z0-9_]*(::[a-z0-9_]+)*$', base):
                    faults.append('%s:%d: %s: not an OpenROAD command'
                                  % (rel, n, base))
    print('openroad commands: %d files, %d calls of OpenROAD commands, '
          '%d with options passed by variable' % (len(files), counted,
                                                  vararg))
    for f in faults:
        print('  ' + f)
    if faults:
        print('openroad commands: %d command or option uses outside '
              "OpenROAD's help" % len(faults))
        print('openroad commands: MISS')
        return 1
    print('openroad commands: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
