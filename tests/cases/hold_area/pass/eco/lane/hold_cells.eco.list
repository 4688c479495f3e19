# Written by tests/cases/hold_area/make_cases.sh
hold8
