# Every regular-Vt cell turned into its super-low-Vt twin
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
