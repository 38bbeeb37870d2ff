#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = 'bist_fault_tb'
CYCLE_LIMIT = 40000
CELL_FILES = ['SEQ_RVT_TT_220101', 'INVBUF_RVT_TT_201020', 'AO_RVT_TT_201020',
              'SIMPLE_RVT_TT_201020', 'OA_RVT_TT_201020']
RESULT = re.compile(r'^BIST status=([0-9a-f]{8}) fail_lo=([0-9a-f]{8}) fail_hi=([0-9a-f]{8}) '
                    r'first=([0-9a-f]{8}) cycles=(\d+)$', re.M)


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


# BUILD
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


# RUNS
def run(binary, work, name, fault):
    arguments = [str(binary)]
    if fault is not None:
        arguments.append(f'+stuck_macro={BENCH}.dut.{fault["instance"]}')
        if fault['address'] is not None:
            arguments.append(f'+stuck_addr={fault["address"]}')
        arguments += [f'+stuck_bit={fault["bit"]}', f'+stuck_value={fault["value"]}']
    completed = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
    (work / f'{name}.log').write_text(completed.stdout + completed.stderr)
    found = RESULT.search(completed.stdout)
    if completed.returncode != 0 or found is None or 'BENCH DONE' not in completed.stdout:
        return None
    status, low, high, first, cycles = found.groups()
    return {'status': int(status, 16), 'fail': int(low, 16) | (int(high, 16) << 32),
            'first': int(first, 16), 'cycles': int(cycles)}


# CHECKS
def problems(result, fault):
    if result is None:
        return ['the run did not finish (see its log)']
    found = []
    if result['cycles'] >= CYCLE_LIMIT:
        found.append(f'{result["cycles"]} cycles')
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
        found.append(f'BIST_FIRST macro {macro} address {address}, valid {valid}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--faults', type=Path, default=ROOT / 'tests/bist/faults.txt')
    parser.add_argument('--work', type=Path, default=ROOT / 'build/verif/bist')
    parser.add_argument('--results', type=Path, help='write what each run read on the register port to this CSV')
    parser.add_argument('--threads', type=int, default=int(os.environ.get('NUM_THREADS', 4)))
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work, arguments.threads)
    faults = read_faults(arguments.faults)

    runs = [('no_fault', None)] + [(f'macro_{fault["macro"]}', fault) for fault in faults]
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        results = list(pool.map(lambda entry: run(binary, work, *entry), runs))

    print(f'{"run":<10} {"stuck bit":<62} {"fail bits":>11} {"first":>9} {"cycles":>6}  outcome')
    failures = 0
    for (name, fault), result in zip(runs, results):
        if fault is None:
            where = 'none'
        else:
            word = 'every word' if fault['address'] is None else f'word {fault["address"]}'
            where = f'{fault["instance"]} {word} bit {fault["bit"]}={fault["value"]}'
        if result is None:
            shown = f'{"-":>11} {"-":>9} {"-":>6}'
        else:
            first = f'{(result["first"] >> 16) & 0x3f}@{result["first"] & 0xff}' if result['first'] >> 31 else '-'
            shown = f'{result["fail"]:#011x} {first:>9} {result["cycles"]:>6}'
        found = problems(result, fault)
        failures += bool(found)
        print(f'{name:<10} {where:<62} {shown}  {"; ".join(found) if found else "pass"}')

    print(f'{len(runs) - failures} of {len(runs)} runs as expected')

    if arguments.results:
        rows = ['run,instance,status,fail_lo,fail_hi,first,cycles']
        for (name, fault), result in zip(runs, results):
            instance = '-' if fault is None else fault['instance']
            if result is None:
                rows.append(f'{name},{instance},-,-,-,-,-')
                continue
            rows.append(f'{name},{instance},{result["status"]:08x},{result["fail"] & 0xffffffff:08x},'
                        f'{result["fail"] >> 32:08x},{result["first"]:08x},{result["cycles"]}')
        arguments.results.parent.mkdir(parents=True, exist_ok=True)
        arguments.results.write_text('\n'.join(rows) + '\n')

    macros = sorted(fault['macro'] for fault in faults)
    if macros != list(range(36)):
        failures += 1
        print(f'the faults cover macros {macros}, not 0 to 35 once each')

    cycles = {result['cycles'] for result in results if result is not None}
    if len(cycles) == 1:
        print(f'March C- on all 36 macros: {cycles.pop()} cycles (limit {CYCLE_LIMIT})')
    else:
        failures += 1
        print(f'the runs report different cycle counts: {sorted(cycles)}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
