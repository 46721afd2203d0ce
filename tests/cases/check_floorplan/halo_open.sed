# expect: no placement blockage
/PLACEMENT RECT ( 62500 /d
