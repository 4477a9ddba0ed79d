# Config sections by heading

# Print each paragraph whose heading comment is one of the names in sections
# (names joined by |), so that a stage sums only its own settings.
{
    split($0, lines, "\n")
    heading = lines[1]
    sub(/^# */, "", heading)
    if (sections != "" && heading ~ ("^(" sections ")$")) print $0 "\n"
}
