# Case checker

import sys

from .casefiles import case_files, read_case
from .unit import ModelError, run


def check(folder):
    print(f"checking {folder}")
    configs, desc, resid, stored = read_case(folder)
    try:
        unit = run(configs, desc, resid)
    except ModelError as error:
        print(f"FAIL {folder}: {error}")
        return False
    expected = case_files(configs, desc, resid, unit)
    failures = 0
    for name, words in expected.items():
        if stored[name] != words:
            first = next((index for index, pair in enumerate(zip(stored[name], words))
                          if pair[0] != pair[1]), min(len(words), len(stored[name])))
            print(f"FAIL {folder}: {name}.hex differs from the model at word {first}")
            failures += 1
    if not failures:
        print(f"PASS {folder}: {len(unit.samples)} sample beats, {len(unit.writes)} "
              f"write-back beats, status {unit.status:#x}")
    return not failures


def main(folders):
    if not folders:
        print("usage: python3 -m pibc CASE_FOLDER...")
        return 2
    results = [check(folder) for folder in folders]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
