#!/usr/bin/env python3
# Changed RTL modules against a release
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|//[^\n]*|/\*.*?\*/|\s+|[A-Za-z_][\w$]*|.', re.S)
MODULE = re.compile(r'\b(?:module|macromodule)\s+(?:(?:static|automatic)\s+)?([A-Za-z_][\w$]*)')
END = re.compile(r'\bendmodule\b')
# Comments that synthesis reads
PARAMETER = re.compile(r'\bmodule\s*[\w$]+\s*#|\bparameter\b')
PRAGMA = re.compile(r'\b(synopsys|synthesis|pragma|translate_(on|off)|full_case|parallel_case)\b')


class SourceError(Exception):
    pass


def joins(left, right):
    """Tell whether two tokens would read as one without a space between them."""
    word = re.compile(r'[\w$`\\]')
    operator = re.compile(r"[-+*/%<>=!&|^~?:@#']")
    return (word.match(left[-1]) and word.match(right[0])) or (operator.match(left[-1]) and operator.match(right[0]))


def normalize(text):
    """Drop comments, and keep one space only where two tokens would otherwise join."""
    words = []
    pending_space = False
    for token in TOKEN.findall(text):
        if token.startswith('//') or token.startswith('/*'):
            pending_space = True
            if not PRAGMA.search(token):
                continue
            token = ' '.join(token.split()) + ('\n' if token.startswith('//') else '')
        elif token.isspace():
            pending_space = True
            continue
        if pending_space and words and joins(words[-1], token):
            words.append(' ')
        words.append(token)
        pending_space = False
    return ''.join(words)


def read_modules(files):
    """Return {module: normalized text} and the normalized text outside every module."""
    modules = {}
    outside = []
    for path in files:
        if not path.is_file():
            raise SourceError(f'{path} does not exist')
        text = normalize(path.read_text())
        position = 0
        while True:
            start = MODULE.search(text, position)
            if not start:
                outside.append(text[position:].strip())
                break
            end = END.search(text, start.end())
            if not end:
                raise SourceError(f'{path}: module {start.group(1)} has no endmodule')
            outside.append(text[position:start.start()].strip())
            name = start.group(1)
            if name in modules:
                raise SourceError(f'{path}: module {name} is defined twice')
            body_end = end.end()
            label = re.match(r'\s*:\s*[A-Za-z_][\w$]*', text[body_end:])
            if label:
                body_end += label.end()
            modules[name] = text[start.start():body_end]
            position = body_end
    return modules, '\n'.join(piece for piece in outside if piece)


def instantiates(text, name):
    return re.search(r'(?<![\w$.])' + re.escape(name) + r'(?=\s*#|\s+[A-Za-z_\\])', text) is not None


def read_design(design_json):
    with open(design_json) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description='Prove every RTL module that differs from a release')
    parser.add_argument('--release', required=True, help='release name for the messages')
    parser.add_argument('--commit', required=True, help='commit of the release, for the messages')
    parser.add_argument('--reference', required=True, type=Path, help='tree of the release, holding design.json and rtl/')
    parser.add_argument('--design', required=True, type=Path, help='design.json of the working tree')
    parser.add_argument('--rtl', required=True, type=Path, help='working RTL folder, in place of rtl/')
    parser.add_argument('--out', required=True, type=Path, help='folder of the runs')
    parser.add_argument('--wall', required=True, type=int, help='time budget of one module in seconds')
    parser.add_argument('--check', required=True, help='command that compares one module')
    parser.add_argument('--redesigned', default='', help='comma-separated modules that the release changes by design')
    parser.add_argument('libraries', nargs='+', type=Path)
    args = parser.parse_args()
    redesigned = [module for module in args.redesigned.split(',') if module]
    name = 'seq-equiv'

    # Read both sets of modules
    try:
        reference_files = [args.reference / file for file in read_design(args.reference / 'design.json')['files']]
        design = read_design(args.design)
        top = design['top']
        working_files = []
        for file in design['files']:
            if not file.startswith('rtl/'):
                raise SourceError(f'{file} lies outside rtl/')
            working_files.append(args.rtl / file[len('rtl/'):])
        reference, reference_outside = read_modules(reference_files)
        working, working_outside = read_modules(working_files)
    except (SourceError, OSError, KeyError, ValueError) as error:
        print(f'{name}: cannot read the sources: {error}')
        return 1
    print(f'{name}: {len(reference)} modules in release {args.release}, {len(working)} in {args.rtl}')

    # Sort the modules into unchanged, changed, added and removed
    everything = sorted(set(reference) | set(working))
    outside_changed = reference_outside != working_outside
    if outside_changed:
        print(f'{name}: text outside the modules differs, so every module is compared')
    changed = [module for module in everything if module in reference and module in working
               and (outside_changed or reference[module] != working[module])]
    added = [module for module in everything if module not in reference]
    removed = [module for module in everything if module not in working]
    differing = len(changed) + len(added) + len(removed)
    print(f'{name}: {differing} of {len(everything)} modules differ from release {args.release} (commit {args.commit})')

    # Leave out the modules that this release changes by design, each of which must differ
    stale = [module for module in redesigned if module not in changed]
    for module in stale:
        print(f'{name}: {module}: named as redesigned, but it does not differ from release {args.release} or is missing')
    for module in redesigned:
        if module in changed:
            print(f'{name}: {module}: redesigned, not compared')
    changed = [module for module in changed if module not in redesigned]

    # Compare each changed module at its ports
    args.out.mkdir(parents=True, exist_ok=True)

    def compare(module, label):
        print(f'{name}: {module}: {label}, comparing', flush=True)
        command = args.check.split() + [module, str(args.out / module), str(args.wall)] \
            + [str(library) for library in args.libraries] \
            + ['--'] + [str(file) for file in reference_files] + ['--'] + [str(file) for file in working_files]
        start = time.monotonic()
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.monotonic() - start
        sys.stdout.write(''.join('  ' + line + '\n' for line in run.stdout.splitlines()))
        status = run.returncode
        outcome = {0: 'equivalent', 1: 'NOT EQUIVALENT', 2: 'no answer'}.get(status, f'the check could not run (exit {status})')
        print(f'{name}: {module}: {outcome} ({seconds:.0f} s)', flush=True)
        return status == 0

    results = {module: compare(module, 'changed') for module in changed}

    # A module alone is compared with its default parameters, so compare the top as well, which
    # holds every instance with the parameters in use. Skip it once a module has failed.
    top_passed = True
    parameterized = [module for module in changed if PARAMETER.search(working[module])]
    if top in redesigned:
        if parameterized:
            print(f'{name}: {top}: redesigned, so the parameters of {", ".join(parameterized)} in use are not compared at the top')
    elif parameterized and top not in changed and all(results.values()):
        if top in reference and top in working:
            top_passed = compare(top, f'top, for the parameters of {", ".join(parameterized)} in use')
        else:
            print(f'{name}: {top}: top missing, the parameters in use cannot be compared')
            top_passed = False

    # Cover added modules by the proof of every module that instantiates them
    covered = {module for module, passed in results.items() if passed}
    growing = True
    while growing:
        growing = False
        for module in added:
            if module in covered:
                continue
            parents = [parent for parent in working if parent != module and instantiates(working[parent], module)]
            if parents and all(parent in covered for parent in parents):
                covered.add(module)
                growing = True
    for module in added:
        if module in covered:
            print(f'{name}: {module}: added, inside proved modules only')
        else:
            print(f'{name}: {module}: added, NOT COVERED (no release {args.release} version, and not only inside proved modules)')
    for module in removed:
        print(f'{name}: {module}: removed, cannot be proved')

    # Summary
    proved = sum(results.values())
    failed = len(changed) - proved + len([module for module in added if module not in covered]) + len(removed) + len(stale)
    print(f'FIGURE seq_equiv_modules_changed {differing}')
    print(f'FIGURE seq_equiv_modules_redesigned {len(redesigned) - len(stale)}')
    print(f'FIGURE seq_equiv_modules_proved {proved}')
    if differing == 0 and not stale:
        print(f'{name}: PASS, 0 of {len(everything)} modules differ from release {args.release} (commit {args.commit})')
        return 0
    if failed or not top_passed:
        top_note = '' if top_passed else f', and {top} not proved with the parameters in use'
        print(f'{name}: FAIL, {failed} of {differing} differing modules not proved equivalent{top_note}')
        return 1
    unchanged = len(everything) - differing
    print(f'{name}: PASS, {unchanged} modules equal to release {args.release} in text, {proved} changed modules proved '
          f'equivalent at their ports, {len(added)} added modules inside them, {len(redesigned)} redesigned modules not compared')
    return 0


if __name__ == '__main__':
    sys.exit(main())
