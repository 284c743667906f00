# the model is written by make mutant-fetch
[tasks]
prove
reach

[options]
prove: mode prove
prove: depth 3
reach: mode cover
reach: depth 16

[engines]
smtbmc yices

[script]
read_json fetch_miter.json
prep -top fetch_miter
select -assert-none t:$dlatch

[files]
build/mutants_fetch/fetch/fetch_miter.json
