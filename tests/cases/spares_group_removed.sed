# Final DEF without spare group 01: its cells leave COMPONENTS, its nets stay behind
/^COMPONENTS /,/^END COMPONENTS/{
/^ *- spare_g01_/d
}
