#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = 'bist_fault_tb'
CYCLE_LIMIT = 40000
RUN_SECONDS = 600
LEVELS = ['ats_top', 'ats_lane', 'ats_template']
PARTITIONS = {'ats_lane', 'ats_template'}
CELL_FILES = ['SEQ_RVT_TT_220101', 'INVBUF_RVT_TT_201020', 'AO_RVT_TT_201020',
              'SIMPLE_RVT_TT_201020', 'OA_RVT_TT_201020']
RESULT = re.compile(r'^BIST status=(\w{8}) fail_lo=(\w{8}) fail_hi=(\w{8}) first=(\w{8}) cycles=(\w+)$', re.M)
INJECTED = re.compile(r'^\S+: (?:word \d+ )?bit \d+ stuck at [01]$', re.M)
COLUMNS = 'run,instance,status,fail_lo,fail_hi,first,cycles'


def read_faults(path):
    faults = []
    for line in path.read_text().splitlines():
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        macro, instance, address, bit, value = words
        faults.append({'macro': int(macro), 'instance': instance,
                       'address': None if address == '-' else int(address),
                       'bit': int(bit), 'value': int(value)})
    return faults


def plusargs(fault):
    if fault is None:
        return []
    words = [f'+stuck_macro={BENCH}.dut.{fault["instance"]}']
    if fault['address'] is not None:
        words.append(f'+stuck_addr={fault["address"]}')
    return words + [f'+stuck_bit={fault["bit"]}', f'+stuck_value={fault["value"]}']


# RTL BUILD
def build(work, threads):
    design = json.loads((ROOT / 'design.json').read_text())
    cells = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/verilog/stdcell'
    command = ['verilator', '--binary', '--timing', '--assert', '-j', str(threads),
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-TIMESCALEMOD', '-Wno-SPECIFYIGN',
               '-Wno-ZERODLY', '--top-module', BENCH, '--Mdir', str(work / 'obj'), '-o', BENCH]
    command += [str(ROOT / name) for name in design['files']]
    command += [str(path) for path in sorted((ROOT / 'tb/models').glob('*.sv'))]
    command += [str(ROOT / 'tb' / f'{BENCH}.sv')]
    for name in CELL_FILES:
        command += ['-v', str(cells / f'asap7sc7p5t_{name}.v')]
    log = work / 'build.log'
    with open(log, 'w') as out:
        status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f'bench build failed, see {log}')
    return work / 'obj' / BENCH


# NETLISTS
def write_netlists(build_folder, stage, work):
    netlists = {}
    for level in LEVELS:
        source = build_folder / level / (stage if stage.endswith('.v') else f'{stage}.odb')
        if not source.exists():
            sys.exit(f'missing {source}')
        netlists[level] = work / 'netlist' / f'{level}.v'
        netlists[level].parent.mkdir(parents=True, exist_ok=True)
        if source.suffix == '.v':
            shutil.copyfile(source, netlists[level])
        else:
            status = subprocess.run([str(ROOT / 'tools/write_netlist.sh'), str(source), str(netlists[level])],
                                    cwd=ROOT).returncode
            if status != 0:
                sys.exit(f'could not write the netlist of {source}')
        # Fill, tap and decap cells have no pins. The top alone has a million
        # of them, so they are dropped from the copy to keep elaboration short.
        text = netlists[level].read_text()
        netlists[level].write_text(re.sub(r'^ *\w+ +\S+ *\(\);\n', '', text, flags=re.M))
    return netlists


def macro_paths(netlists):
    """Every SRAM instance of the top's netlist and its partitions', by its path under the top."""
    models = '|'.join(path.stem for path in sorted((ROOT / 'tb/models').glob('*.sv')))
    instance = re.compile(rf'^ *({models}|{"|".join(PARTITIONS)}) +\\?(\S+) *\(', re.M)
    inside = {}
    for level, path in netlists.items():
        inside[level] = instance.findall(path.read_text())
    paths = []
    for cell, name in inside['ats_top']:
        if cell in PARTITIONS:
            paths += [f'{name}.{macro}' for kind, macro in inside[cell] if kind not in PARTITIONS]
        else:
            paths.append(name)
    return paths


# RUNS
def execute(command, log):
    """Runs a command in a session of its own, so that a time-out also ends the simulator under a wrapper."""
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, env=dict(os.environ, NUM_THREADS='1'))
    try:
        output, _ = process.communicate(timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        return None, f'stopped after {RUN_SECONDS} s'
    log.write_text(output)
    return process.returncode, output


def run(command, work, name):
    exit_code, output = execute(command, work / f'{name}.log')
    if exit_code is None:
        return output
    found = RESULT.search(output)
    if exit_code != 0 or found is None or 'BENCH DONE' not in output:
        return 'the run did not finish (see its log)'
    try:
        status, low, high, first, cycles = [int(word, 16) for word in found.groups()[:4]] + [int(found.group(5))]
    except ValueError:
        return f'the register port read X: {found.group(0)}'
    return {'status': status, 'fail': low | (high << 32), 'first': first, 'cycles': cycles,
            'injected': len(INJECTED.findall(output))}


def run_rtl(binary, work, name, fault):
    return run([str(binary), *plusargs(fault)], work, name)


def run_netlist(sources, work, name, fault):
    folder = work / name
    command = [str(ROOT / 'tools/simulate.sh'), str(folder), BENCH, *sources, *plusargs(fault)]
    result = run(command, work, name)
    # The compiled image takes half a gigabyte a run and is not used again.
    shutil.rmtree(folder / 'cache', ignore_errors=True)
    return result


# RESULTS TABLE
def write_results(path, runs, results):
    rows = [COLUMNS]
    for (name, fault), result in zip(runs, results):
        instance = '-' if fault is None else fault['instance']
        if not isinstance(result, dict):
            rows.append(f'{name},{instance},-,-,-,-,-')
            continue
        rows.append(f'{name},{instance},{result["status"]:08x},{result["fail"] & 0xffffffff:08x},'
                    f'{result["fail"] >> 32:08x},{result["first"]:08x},{result["cycles"]}')
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text('\n'.join(rows) + '\n')


def read_results(path, runs):
    """Results of an earlier run by run name. Lines starting with # are notes."""
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith('#')]
    if not lines or lines[0] != COLUMNS:
        sys.exit(f'{path}: the header is not {COLUMNS}')
    found = {}
    for line in lines[1:]:
        try:
            name, instance, status, low, high, first, cycles = line.split(',')
            if status == '-':
                found[name] = 'the run did not finish (see its log)'
                continue
            found[name] = {'status': int(status, 16), 'fail': int(low, 16) | (int(high, 16) << 32),
                           'first': int(first, 16), 'cycles': int(cycles), 'instance': instance}
        except ValueError:
            sys.exit(f'{path}: unreadable row {line}')
    results = []
    for name, fault in runs:
        result = found.get(name, f'no row in {path.name}')
        expected = '-' if fault is None else fault['instance']
        if isinstance(result, dict) and result['instance'] != expected:
            result = f'the row names {result["instance"]}, the fault table {expected}'
        results.append(result)
    return results


# CHECKS
def problems(result, fault):
    if not isinstance(result, dict):
        return [result]
    found = []
    if result['cycles'] >= CYCLE_LIMIT:
        found.append(f'{result["cycles"]} cycles')
    if 'injected' in result and result['injected'] != (0 if fault is None else 1):
        found.append(f'{result["injected"]} macro models took the fault')
    if fault is None:
        if result['status'] != 0x2:
            found.append(f'BIST_STATUS {result["status"]:#x}, not done without fail')
        if result['fail'] != 0:
            found.append(f'fail bits {result["fail"]:#011x}')
        if result['first'] >> 31:
            found.append('BIST_FIRST valid')
        return found
    if result['status'] != 0x6:
        found.append(f'BIST_STATUS {result["status"]:#x}, not done with fail')
    if result['fail'] != 1 << fault['macro']:
        found.append(f'fail bits {result["fail"]:#011x}')
    valid = result['first'] >> 31
    macro = (result['first'] >> 16) & 0x3f
    address = result['first'] & 0xff
    expected = 0 if fault['address'] is None else fault['address']
    if not valid or macro != fault['macro'] or address != expected:
        found.append(f'BIST_FIRST macro {macro} address {address}, valid {valid}, '
                     f'not macro {fault["macro"]} address {expected}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--faults', type=Path, default=ROOT / 'tests/bist/faults.txt')
    parser.add_argument('--work', type=Path, help='output folder (build/verif/bist, or build/verif/bist_STAGE)')
    parser.add_argument('--results', type=Path, help='write what each run read on the register port to this CSV')
    parser.add_argument('--threads', type=int, default=int(os.environ.get('NUM_THREADS', 4)),
                        help='runs at once, and the RTL build\'s jobs')
    parser.add_argument('--netlist', metavar='STAGE',
                        help='simulate the netlists written from build/LEVEL/STAGE.odb, not the RTL '
                             '(a STAGE ending in .v names the netlist files themselves)')
    parser.add_argument('--build', type=Path, default=ROOT / 'build')
    parser.add_argument('--check', type=Path, metavar='RESULTS',
                        help='judge the results CSV of an earlier run against the fault table, without simulating')
    arguments = parser.parse_args()

    faults = read_faults(arguments.faults)
    runs = [('no_fault', None)] + [(f'macro_{fault["macro"]}', fault) for fault in faults]
    failures = 0
    setup = []
    start = time.monotonic()

    # SIMULATION
    if arguments.check:
        results = read_results(arguments.check, runs)
        print(f'results of {arguments.check}')
    else:
        default = 'bist' if arguments.netlist is None else f'bist_{arguments.netlist.removesuffix(".v")}'
        work = (arguments.work or ROOT / 'build/verif' / default).resolve()
        work.mkdir(parents=True, exist_ok=True)
        if arguments.netlist is None:
            binary = build(work, arguments.threads)
            with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
                results = list(pool.map(lambda entry: run_rtl(binary, work, *entry), runs))
            print('RTL simulation')
        else:
            netlists = write_netlists(arguments.build, arguments.netlist, work)
            found = macro_paths(netlists)
            missing = sorted({fault['instance'] for fault in faults} - set(found))
            extra = sorted(set(found) - {fault['instance'] for fault in faults})
            setup += [f'{instance}: in the fault table, not in the netlists' for instance in missing]
            setup += [f'{instance}: in the netlists, not in the fault table' for instance in extra]
            source = arguments.netlist if arguments.netlist.endswith('.v') else f'{arguments.netlist}.odb'
            print(f'netlists of {arguments.build}/LEVEL/{source}, '
                  f'{len(found)} macro instances, {len(found) - len(extra)} of them in the fault table')
            sources = [str(netlists[level]) for level in LEVELS]
            sources += [str(path) for path in sorted((ROOT / 'tb/models').glob('*.sv'))]
            sources += [str(ROOT / 'tb' / f'{BENCH}.sv')]
            # The clean run goes first and alone, because the first simulation
            # writes the shared copies of the cell models that the others read.
            results = [run_netlist(sources, work, *runs[0])]
            with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
                results += list(pool.map(lambda entry: run_netlist(sources, work, *entry), runs[1:]))
        print(f'{len(runs)} runs in {time.monotonic() - start:.0f} s, logs in {work}')

    # OUTCOMES
    print(f'{"run":<10} {"stuck bit":<62} {"fail bits":>11} {"first":>9} {"cycles":>6}  outcome')
    for (name, fault), result in zip(runs, results):
        if fault is None:
            where = 'none'
        else:
            word = 'every word' if fault['address'] is None else f'word {fault["address"]}'
            where = f'{fault["instance"]} {word} bit {fault["bit"]}={fault["value"]}'
        if not isinstance(result, dict):
            shown = f'{"-":>11} {"-":>9} {"-":>6}'
        else:
            first = f'{(result["first"] >> 16) & 0x3f}@{result["first"] & 0xff}' if result['first'] >> 31 else '-'
            shown = f'{result["fail"]:#011x} {first:>9} {result["cycles"]:>6}'
        found = problems(result, fault)
        failures += bool(found)
        print(f'{name:<10} {where:<62} {shown}  {"; ".join(found) if found else "pass"}')

    print(f'{len(runs) - failures} of {len(runs)} runs as expected')

    if arguments.results:
        write_results(arguments.results, runs, results)

    macros = sorted(fault['macro'] for fault in faults)
    if macros != list(range(36)):
        setup.append(f'the faults cover macros {macros}, not 0 to 35 once each')

    cycles = {result['cycles'] for result in results if isinstance(result, dict)}
    if len(cycles) == 1:
        print(f'March C- on all 36 macros: {cycles.pop()} cycles (limit {CYCLE_LIMIT})')
    elif cycles:
        setup.append(f'the runs report different cycle counts: {sorted(cycles)}')
    else:
        setup.append('no run reported a cycle count')

    for problem in setup:
        print(problem)
    return 1 if failures or setup else 0


if __name__ == '__main__':
    sys.exit(main())
