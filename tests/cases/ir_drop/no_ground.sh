#!/bin/sh
# A copy of the run's IR results without the ground rail's voltages
mkdir -p "$2"
cp "$1/VDD.log" "$1/VDD.voltage.csv" "$2/"
