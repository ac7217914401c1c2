#!/usr/bin/env bash
filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" "$@"
